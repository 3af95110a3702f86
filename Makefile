# Cordonbleu-RUDP build: synthesis, layout, checks and sign-off of each level

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

LEVELS := rudp_link rudp_top
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)

LIBRARY := $(wildcard flow/lib/*.tcl)
STAMP := scripts/stamp.sh

.PHONY: help FORCE
FORCE:

help:
	@echo "make ci-link        synthesis, floorplan, global placement, checks, equivalence and early sign-off"
	@echo "make place-link     detailed placement of rudp_link"
	@echo "make cts-link       clock tree of rudp_link"
	@echo "make route-link     routing of rudp_link"
	@echo "make eco-link       timing and electrical repairs on the routed rudp_link"
	@echo "make gds-link       final database and filled GDS of rudp_link"
	@echo "make clock-report-link   clock insertion delay and skew of rudp_link"
	@echo "make views-link     abstract and timing views of rudp_link"
	@echo "make timing-modes-link rudp_link_check_stage=3_place   slow-corner slack in each mode"
	@echo "make check-floorplan-faults-link   the floorplan check on a copy with planted faults"
	@echo "make handoff        hand-off views of both levels in build/handoff, after each level's sign-off run"
	@echo "make handoff-views  the small text views of the hand-off copied to handoff/, to commit"
	@echo "make checks-handoff each level's hand-off SDC timed against the project's constraints"
	@echo "make clock-insertion LEVEL=rudp_top   clock insertion delay of each clock at each corner, across the hierarchy"
	@echo "make spare-eco-link SPARE_ECO=FILE   metal-only ECO with the spare groups on the final layout (also spare-eco-top)"
	@echo "make proof-survivors   formal proofs on surviving mutants: equivalence, and the arbiter's grant order"
	@echo "make versions       tool versions"

versions:
	@$(tool_versions)

# Each stage reads a key file that changes only when the content of its inputs does. The key's
# rule always runs, after the stages it depends on.
define level_rules
$(1)_keys := $$($(1)_out)/keys

$$($(1)_keys)/synth: FORCE
	@$(STAMP) $$@ $$($(1)_rtl) $$($(1)_sdc) tools/synth.tcl tools/tools.mk

$$($(1)_out)/synth.v: $$($(1)_keys)/synth
	$$(call synthesize,$(1))
	@grep -E "cells|registers" $$($(1)_out)/synth/synth.log | head -3

$$($(1)_keys)/floorplan: $$($(1)_out)/synth.v FORCE
	@$(STAMP) $$@ $$< $$($(1)_flow) $$($(1)_sdc) $(LIBRARY)

$$($(1)_out)/1_floorplan.odb: $$($(1)_keys)/floorplan
	$$(call layout,$(1),flow/$(1)/floorplan.tcl,floorplan,1_floorplan)

$$($(1)_keys)/global_place: $$($(1)_out)/1_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_flow) $$($(1)_sdc) $(LIBRARY)

$$($(1)_out)/2_global_place.odb: $$($(1)_keys)/global_place
	$$(call layout,$(1),flow/$(1)/place.tcl,global,2_global_place)

$$($(1)_keys)/place: $$($(1)_out)/2_global_place.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_flow) $$($(1)_sdc) $(LIBRARY)

$$($(1)_out)/3_place.odb: $$($(1)_keys)/place
	$$(call layout,$(1),flow/$(1)/place.tcl,detailed,3_place)

$$($(1)_keys)/cts: $$($(1)_out)/3_place.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_flow) $$($(1)_sdc) $(LIBRARY)

$$($(1)_out)/4_cts.odb: $$($(1)_keys)/cts
	$$(call layout,$(1),flow/$(1)/clock.tcl,cts,4_cts)

$$($(1)_keys)/route: $$($(1)_out)/4_cts.odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_flow) $$($(1)_sdc) $(LIBRARY)

$$($(1)_out)/5_route.odb: $$($(1)_keys)/route
	$$(call layout,$(1),flow/$(1)/route.tcl,route,5_route)

# Views come from the routed database, or from the stage that a level's config names.
$(1)_views_stage ?= 5_route
$$($(1)_keys)/views: $$($(1)_out)/$$($(1)_views_stage).odb FORCE
	@$(STAMP) $$@ $$< $$($(1)_flow) $$($(1)_sdc) $(LIBRARY)

$$($(1)_out)/views/$(1).lef: export FLOW_VIEWS_STAGE = $$($(1)_views_stage)
$$($(1)_out)/views/$(1).lef: $$($(1)_keys)/views
	$$(call layout,$(1),flow/lib/views.tcl,lef,views_lef)
	$$(call layout,$(1),flow/lib/views.tcl,cdl,views_cdl)
	python3 scripts/cdl_stubs.py $$($(1)_out)/views/$(1).cdl \
	$$(foreach m,$$(filter RM_%,$$($(1)_macros)),$(KIT_SRAMS)/cdl/$$(m).cdl)
	$$(call layout,$(1),flow/lib/views.tcl,slow,views_slow)
	$$(call layout,$(1),flow/lib/views.tcl,typ,views_typ)
	$$(call layout,$(1),flow/lib/views.tcl,fast,views_fast)

.PHONY: synth-$$($(1)_short) floorplan-$$($(1)_short) global-place-$$($(1)_short) place-$$($(1)_short)
.PHONY: cts-$$($(1)_short) route-$$($(1)_short) views-$$($(1)_short) check-floorplan-$$($(1)_short)
.PHONY: timing-modes-$$($(1)_short) equivalence-$$($(1)_short) early-$$($(1)_short) ci-$$($(1)_short) check-floorplan-faults-$$($(1)_short)
synth-$$($(1)_short): $$($(1)_out)/synth.v
floorplan-$$($(1)_short): $$($(1)_out)/1_floorplan.odb
global-place-$$($(1)_short): $$($(1)_out)/2_global_place.odb
place-$$($(1)_short): $$($(1)_out)/3_place.odb
cts-$$($(1)_short): $$($(1)_out)/4_cts.odb
route-$$($(1)_short): $$($(1)_out)/5_route.odb
views-$$($(1)_short): $$($(1)_out)/views/$(1).lef

# Setup slack of a saved stage in each mode at the slow corner, with the mode's own constraints
timing-modes-$$($(1)_short): $$($(1)_out)/$$($(1)_check_stage).odb
	for mode in func scan_shift scan_capture mbist; do \
	FLOW_OUT=$$($(1)_out) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_MODE=$$$$mode FLOW_STAGE=$$($(1)_check_stage) \
	$(PNR) flow/lib/mode_timing.tcl > $$($(1)_out)/logs/timing_$$$$mode.log 2>&1 || exit 1; \
	grep "^mode" $$($(1)_out)/logs/timing_$$$$mode.log; done

# The floorplan and scan check reads the latest placement given, by default the global one.
$(1)_check_stage ?= 2_global_place
check-floorplan-$$($(1)_short): $$($(1)_out)/$$($(1)_check_stage).odb
	FLOW_OUT=$$($(1)_out) FLOW_THREADS=$(THREADS) FLOW_LEVEL=$(1) FLOW_CHECK_STAGE=$$($(1)_check_stage) \
	$(PNR) scripts/check_floorplan.tcl > $$($(1)_out)/logs/check_floorplan.log 2>&1; \
	status=$$$$?; grep -E "^(check|floorplan|FAIL|PASS)" $$($(1)_out)/logs/check_floorplan.log; exit $$$$status

# The same check on a copy with planted faults must fail.
check-floorplan-faults-$$($(1)_short): $$($(1)_out)/3_place.odb
	FLOW_OUT=$$($(1)_out) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_CHECK_STAGE=3_place \
	FLOW_CHECK_DB=$$($(1)_out)/faults.odb $(PNR) tests/cases/floorplan_faults.tcl > $$($(1)_out)/logs/faults.log 2>&1
	FLOW_OUT=$$($(1)_out) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_CHECK_STAGE=3_place \
	FLOW_CHECK_DB=$$($(1)_out)/faults.odb $(PNR) scripts/check_floorplan.tcl > $$($(1)_out)/logs/check_faults.log 2>&1; \
	status=$$$$?; grep -E "^(FAIL|check_floorplan)" $$($(1)_out)/logs/check_faults.log; \
	if [ $$$$status -eq 0 ]; then echo "planted faults were not found"; exit 1; fi

equivalence-$$($(1)_short): $$($(1)_out)/2_global_place.odb
	$$(call equivalence,$(1),$$($(1)_out)/2_global_place.v)

early-$$($(1)_short): $$($(1)_out)/2_global_place.odb
	signoff run $$($(1)_signoff) --early $$($(1)_out)/2_global_place.def --out $$($(1)_out)/early

ci-$$($(1)_short): global-place-$$($(1)_short)
	$$(MAKE) check-floorplan-$$($(1)_short)
	$$(MAKE) equivalence-$$($(1)_short)
	$$(MAKE) early-$$($(1)_short)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
include flow/rudp_link/link.mk
include scripts/checks/checks.mk
include scripts/proofs/proofs.mk
include flow/rudp_top/top.mk
include flow/project.mk
include scripts/handoff/handoff.mk
