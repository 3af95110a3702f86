# Release 1.1: data headers of version 0x02, as a metal-only ECO with the spare cells on release 1.0
#
# rtl/ and tb/ stay as release 1.0. The patches below go onto copies in build/eco1/src, the patched
# RTL is synthesized on its own as the reference netlist, and the ECO runs on the partition's final
# database as release 1.0 rebuilds it. The top's own layout is kept and assembled again with the
# ECO partition. Sign-off reads signoff/rudp_link_eco1.toml and signoff/rudp_top_eco1.toml.

ECO1_OUT := build/eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_KEYS := $(ECO1_OUT)/keys
ECO1_PATCHES := eco/release_1_1_rtl.patch eco/release_1_1_tb.patch
ECO1_LINK := $(ECO1_OUT)/rudp_link
ECO1_TOP := $(ECO1_OUT)/rudp_top
ECO1_EDITS := eco/release_1_1_link.tcl
ECO1_SIGNOFF_LINK := build/signoff/rudp_link-eco1
ECO1_SIGNOFF_TOP := build/signoff/rudp_top-eco1

# The release record's sha256 of each level's final DEF, which the ECO starts from
RELEASE_1_0_DEF_rudp_link := 782c2adb7848ca7c9f8a76b597320d32b79c481e17bb237fde2122c59c62eae4
RELEASE_1_0_DEF_rudp_top := 46dd4b2c133ccebaec8c768f0d642909105344a260edfcdb709904f009331052

.PHONY: eco1-src eco1-synth eco1-link eco1-top eco1-equivalence check-release-1-0 release-1.1
.PHONY: signoff-link-eco1 signoff-top-eco1 checks-link-eco1 checks-top-eco1 eco1-case-on-release-1-0

# patched sources
$(ECO1_KEYS)/src: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(sort $(shell find rtl tb -type f))

$(ECO1_SRC)/patched: $(ECO1_KEYS)/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/patched

# reference netlist of the patched RTL
rudp_link_eco1_top := rudp_link
rudp_link_eco1_out := $(ECO1_OUT)/synth_link
rudp_link_eco1_rtl := $(patsubst %,$(ECO1_SRC)/%,$(rudp_link_rtl))
rudp_link_eco1_include :=
rudp_link_eco1_macros := $(rudp_link_macros)
rudp_link_eco1_synth_sdc := $(rudp_link_synth_sdc)
rudp_link_eco1_clocks := $(rudp_link_clocks)
rudp_link_eco1_reset := $(rudp_link_reset)

$(ECO1_KEYS)/synth: $(ECO1_SRC)/patched FORCE
	@$(STAMP) $@ $(rudp_link_eco1_rtl) $(rudp_link_eco1_synth_sdc) tools/synth.tcl tools/tools.mk

$(rudp_link_eco1_out)/synth.v: $(ECO1_KEYS)/synth
	$(call synthesize,rudp_link_eco1)
	@grep -E "cells|registers" $(rudp_link_eco1_out)/synth/synth.log | head -3

eco1-synth: $(rudp_link_eco1_out)/synth.v

# Release 1.0's final DEFs, as make rebuilds them, must be those of the release record. The top's
# flow reads the partition's views, which come first.
check-release-1-0: gds-link views-link gds-top
	@for level in rudp_link rudp_top; do \
	case $$level in rudp_link) def=$(rudp_link_out)/6_final.def want=$(RELEASE_1_0_DEF_rudp_link);; \
	rudp_top) def=$(rudp_top_out)/6_final.def want=$(RELEASE_1_0_DEF_rudp_top);; esac; \
	got=$$(sha256sum $$def | cut -d' ' -f1); \
	if [ "$$got" = "$$want" ]; then echo "release 1.0: $$def sha256 $$got, as released"; \
	else echo "release 1.0: $$def sha256 $$got, released $$want"; exit 1; fi; done

# ECO on the partition's final database
# Only connections change; flow/lib/spare_eco.tcl stops if an instance is added, removed, moved or
# resized, and the GDS, with its fill, is written again from the new DEF.
$(ECO1_KEYS)/link: $(rudp_link_out)/6_final.odb FORCE
	@$(STAMP) $@ $(rudp_link_out)/6_final.def $(ECO1_EDITS) flow/lib/spare_eco.tcl $(rudp_link_flow) $(rudp_link_sdc) $(LIBRARY)

$(ECO1_LINK)/6_final.odb: $(ECO1_KEYS)/link
	$(call spare_eco,rudp_link,$(ECO1_LINK),$(ECO1_EDITS))
	@grep "^release_1_1" $(ECO1_LINK)/logs/spare_eco.log
	$(GDS_PYTHON) $(rudp_link_gds_script) --def $(ECO1_LINK)/6_final.def --top rudp_link \
	--tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map $(foreach f,$(rudp_link_gds_lefs),--lef $(f)) \
	$(foreach f,$(rudp_link_gds_layouts),--gds $(f)) --threads $(THREADS) --out $(ECO1_LINK)/6_final.gds \
	> $(ECO1_LINK)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO1_LINK)/logs/6_final_gds.log; exit 1; }
	@grep "^gds" $(ECO1_LINK)/logs/6_final_gds.log

# $(call eco1_views,LEVEL,FOLDER,CORNER)
define eco1_views
	FLOW_OUT=$(2) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_VIEWS_STAGE=6_final FLOW_STAGE=$(3) \
	FLOW_PARTITION_VIEWS=$(ECO1_LINK)/views $(PNR) flow/lib/views.tcl > $(2)/logs/views_$(3).log 2>&1 \
	|| { tail -20 $(2)/logs/views_$(3).log; exit 1; }
	tools/hooks/check_log.sh $(2)/logs/views_$(3).log

endef

$(ECO1_KEYS)/link_views: $(ECO1_LINK)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO1_LINK)/6_final.def $(rudp_link_flow) $(rudp_link_sdc) $(LIBRARY)

$(ECO1_LINK)/views/rudp_link.lef: $(ECO1_KEYS)/link_views
	$(foreach corner,lef cdl,$(call eco1_views,rudp_link,$(ECO1_LINK),$(corner)))
	python3 scripts/cdl_stubs.py $(ECO1_LINK)/views/rudp_link.cdl \
	$(foreach m,$(filter RM_%,$(rudp_link_macros)),$(KIT_SRAMS)/cdl/$(m).cdl)
	$(foreach corner,slow typ fast,$(call eco1_views,rudp_link,$(ECO1_LINK),$(corner)))

eco1-link: $(ECO1_LINK)/views/rudp_link.lef

# The ECO netlist against the patched RTL, as the flow's netlists are proved
eco1-equivalence: $(ECO1_LINK)/6_final.odb $(rudp_link_eco1_out)/synth.v
	$(call equivalence,rudp_link_eco1,$(ECO1_LINK)/6_final.v)

# top assembled again
# A metal-only ECO keeps the partition's abstract, which the top's final database already holds, so
# that database is saved again unchanged. The top's views take the ECO partition's timing views and
# SPICE netlist, and its GDS takes the ECO partition's layout.
$(ECO1_KEYS)/top: $(rudp_top_out)/6_final.odb $(ECO1_LINK)/views/rudp_link.lef FORCE
	@$(STAMP) $@ $(rudp_top_out)/6_final.def $(rudp_top_block_views)/rudp_link.lef $(rudp_top_out)/synth.v $(rudp_top_out)/taps.txt eco/assemble_top.tcl \
	$(wildcard $(ECO1_LINK)/views/*) $(ECO1_LINK)/6_final.gds flow/rudp_top/gds.py $(rudp_top_flow) $(rudp_top_sdc) $(LIBRARY)

$(ECO1_TOP)/6_final.odb: $(ECO1_KEYS)/top
	rm -rf $(ECO1_TOP) && mkdir -p $(ECO1_TOP)/logs
	@cmp -s $(rudp_top_block_views)/rudp_link.lef $(ECO1_LINK)/views/rudp_link.lef || { echo "eco1: the ECO \
	changed the partition's abstract, which the top's database holds, so the top needs new layout"; exit 1; }
	cp $(rudp_top_out)/synth.v $(rudp_top_out)/taps.txt $(ECO1_TOP)/
	FLOW_OUT=$(ECO1_TOP) FLOW_LEVEL=rudp_top FLOW_THREADS=$(THREADS) FLOW_PARTITION_VIEWS=$(ECO1_LINK)/views \
	FLOW_TOP_DB=$(rudp_top_out)/6_final.odb $(PNR) eco/assemble_top.tcl > $(ECO1_TOP)/logs/assemble.log 2>&1 \
	|| { tail -20 $(ECO1_TOP)/logs/assemble.log; exit 1; }
	tools/hooks/check_log.sh $(ECO1_TOP)/logs/assemble.log
	@grep "^assemble" $(ECO1_TOP)/logs/assemble.log

eco1_top_gds_lefs := $(filter-out %/rudp_link.lef,$(rudp_top_gds_lefs)) $(abspath $(ECO1_LINK)/views/rudp_link.lef)

$(ECO1_TOP)/views/rudp_top.lef: $(ECO1_TOP)/6_final.odb
	$(GDS_PYTHON) flow/rudp_top/gds.py --def $(ECO1_TOP)/6_final.def --top rudp_top \
	--tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map $(foreach f,$(eco1_top_gds_lefs),--lef $(f)) \
	$(foreach f,$(rudp_top_gds_layouts),--gds $(f)) --partition-gds $(ECO1_LINK)/6_final.gds --out $(ECO1_TOP)/6_final.gds \
	> $(ECO1_TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/6_final_gds.log; exit 1; }
	@grep "^gds" $(ECO1_TOP)/logs/6_final_gds.log
	$(foreach corner,lef cdl,$(call eco1_views,rudp_top,$(ECO1_TOP),$(corner)))
	python3 scripts/cdl_stubs.py $(ECO1_TOP)/views/rudp_top.cdl \
	$(foreach m,$(filter RM_%,$(rudp_top_macros)),$(KIT_SRAMS)/cdl/$(m).cdl)
	$(foreach corner,slow typ fast,$(call eco1_views,rudp_top,$(ECO1_TOP),$(corner)))

eco1-top: $(ECO1_TOP)/views/rudp_top.lef

# The top's own layout stays release 1.0's: its final DEF and netlist, byte for byte. With these
# equal no cell moved and no net was rerouted at the top. ECO1_TOP_BEFORE names other files to
# compare with, for the check's bad input.
ECO1_TOP_BEFORE ?= $(rudp_top_out)/6_final
ECO1_TOP_AFTER ?= $(ECO1_TOP)/6_final
.PHONY: check-eco1-top-unchanged check-case-eco1-top-unchanged
check-eco1-top-unchanged:
	@for suffix in def v; do cmp $(ECO1_TOP_BEFORE).$$suffix $(ECO1_TOP_AFTER).$$suffix \
	|| { echo "eco1: $(ECO1_TOP_AFTER).$$suffix differs from $(ECO1_TOP_BEFORE).$$suffix"; exit 1; }; done
	@echo "eco1: $(ECO1_TOP_AFTER).def and .v equal release 1.0's byte for byte: 0 cells moved, 0 nets rerouted, every layer kept"

# on the partition, which the ECO changes, the same comparison must fail
check-case-eco1-top-unchanged:
	@if $(MAKE) --no-print-directory check-eco1-top-unchanged ECO1_TOP_BEFORE=$(rudp_link_out)/6_final \
	ECO1_TOP_AFTER=$(ECO1_LINK)/6_final; then echo "case eco1-top-unchanged: passed a changed layout"; exit 1; fi
	@echo "case eco1-top-unchanged: fails as it must on the ECO partition"

# hand-off of release 1.1, beside that of release 1.0
$(eval $(call handoff_level,rudp_link,link-eco1,$(ECO1_LINK),$(ECO1_SIGNOFF_LINK),$(HANDOFF_OUT)/eco1/rudp_link,,,eco1-link,$(rudp_link_out)/6_final.gds,release 1.0))
$(eval $(call handoff_level,rudp_top,top-eco1,$(ECO1_TOP),$(ECO1_SIGNOFF_TOP),$(HANDOFF_OUT)/eco1/rudp_top,$(HANDOFF_OUT)/eco1/rudp_link,$(ECO1_SIGNOFF_LINK),eco1-top,$(rudp_top_out)/6_final.gds,release 1.0))
handoff-top-eco1: handoff-link-eco1

.PHONY: handoff-eco1 handoff-views-eco1
handoff-eco1: handoff-link-eco1 handoff-top-eco1
handoff-views-eco1:
	$(foreach level,rudp_link rudp_top,rm -rf $(HANDOFF_VIEWS)/eco1/$(level) && mkdir -p $(HANDOFF_VIEWS)/eco1/$(level) && \
	cp $(foreach f,$(call handoff_text,$(level),eco1),$(HANDOFF_OUT)/eco1/$(level)/$(f)) $(HANDOFF_VIEWS)/eco1/$(level)/ &&) true

# sign-off of release 1.1, as for release 1.0: parasitics and IR, the hand-off, then the whole run
signoff-link-eco1: eco1-src eco1-synth eco1-link
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_link) rudp_link-eco1
	signoff run signoff/rudp_link_eco1.toml --only parasitics,ir -j $(THREADS) --out $(ECO1_SIGNOFF_LINK)
	$(MAKE) handoff-link-eco1
	signoff run signoff/rudp_link_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco1: eco1-src eco1-top
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_top) rudp_top-eco1 $(ECO1_SIGNOFF_LINK)/report.json \
	$(SIGNOFF_MEMORY_GB_rudp_top_passed)
	signoff run signoff/rudp_top_eco1.toml --only parasitics,ir -j $(THREADS) --out $(ECO1_SIGNOFF_TOP)
	$(MAKE) handoff-top-eco1
	signoff run signoff/rudp_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# project checks on the release 1.1 layouts and sign-off outputs, with the patched RTL and bench
# The checks are independent, so they run side by side.
ECO1_CHECK_JOBS ?= 4
eco1_check_files := PARTITION_OUT=$(ECO1_SIGNOFF_LINK) TOP_OUT=$(ECO1_SIGNOFF_TOP) \
	XPROP_RTL="$(patsubst %,$(ECO1_SRC)/%,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/link/*.sv)) $(sort $(wildcard rtl/top/*.sv))) $(XPROP_KIT_MODELS)" \
	IDLE_BENCH="$(ECO1_SRC)/tb/rudp_tb_pkg.sv $(ECO1_SRC)/tb/rudp_top_tb.sv" IDLE_INCDIRS=$(ECO1_SRC)/tb \
	IDLE_SIM_MODELS="$(filter-out tb/sram_models.sv,$(IDLE_SIM_MODELS)) $(ECO1_SRC)/tb/sram_models.sv"

checks-link-eco1:
	$(MAKE) -j $(ECO1_CHECK_JOBS) LEVEL=rudp_link LEVEL_OUT=$(ECO1_SIGNOFF_LINK) CHECK_OUT=build/checks/rudp_link-eco1 \
	GDS=$(ECO1_LINK)/6_final.gds $(eco1_check_files) \
	check-scan check-utilization check-decap check-spares check-clock-slew check-current-density clock-insertion

checks-top-eco1:
	$(MAKE) -j $(ECO1_CHECK_JOBS) LEVEL=rudp_top LEVEL_OUT=$(ECO1_SIGNOFF_TOP) CHECK_OUT=build/checks/rudp_top-eco1 \
	GDS=$(ECO1_TOP)/6_final.gds $(eco1_check_files) \
	check-scan check-utilization check-decap check-spares check-clock-slew check-current-density \
	check-channels check-ir-sum check-idle-power check-tm2 check-flat-timing check-xprop-rtl check-xprop-netlist \
	check-antenna-strict check-offgrid clock-insertion

# The release 1.1 bench on release 1.0's RTL and final partition netlist, where its combined run
# +test=errors,version2 must fail
ECO1_CASE_OUT := build/checks/eco1_case
eco1-case-on-release-1-0: eco1-src gds-link
	@if signoff run signoff/rudp_link_eco1.toml --only bench -D design=tests/cases/release_1_1_bench_on_1_0.json \
	--out $(ECO1_CASE_OUT)/rtl > $(ECO1_CASE_OUT).rtl.log 2>&1; then \
	echo "eco1 case: the release 1.1 bench passed on release 1.0's RTL"; exit 1; fi
	@grep -E "^(PASS|FAIL) |fail " $(ECO1_CASE_OUT).rtl.log | head -8
	@if signoff run signoff/rudp_link_eco1.toml --only gatesim -D flow=$(rudp_link_out) \
	--out $(ECO1_CASE_OUT)/netlist > $(ECO1_CASE_OUT).netlist.log 2>&1; then \
	echo "eco1 case: the release 1.1 bench passed on release 1.0's netlist"; exit 1; fi
	@grep -E "^(PASS|FAIL) |fail " $(ECO1_CASE_OUT).netlist.log | head -8

# Release 1.1 from a clean checkout: release 1.0's databases, the ECO, sign-off of both levels, the
# equivalence proof and the project checks
release-1.1:
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_top_passed) rudp_top-eco1
	$(MAKE) check-release-1-0
	$(MAKE) signoff-link-eco1
	$(MAKE) signoff-top-eco1
	$(MAKE) eco1-equivalence check-eco1-top-unchanged
	$(MAKE) checks-link-eco1 checks-top-eco1

# The mask-layer list on its bad input: a base-layer shape moved between two small layouts
.PHONY: check-case-mask-layers
check-case-mask-layers:
	@mkdir -p $(CASES_OUT)/mask_layers
	$(GDS_PYTHON) tests/cases/mask_base_change.py $(CASES_OUT)/mask_layers/before.gds $(CASES_OUT)/mask_layers/after.gds
	@$(GDS_PYTHON) $(HANDOFF_SCRIPTS)/mask_layers.py --before $(CASES_OUT)/mask_layers/before.gds \
	--after $(CASES_OUT)/mask_layers/after.gds --top mask_case --out $(CASES_OUT)/mask_layers/masks.txt \
	--title "# mask layer case" > $(CASES_OUT)/mask_layers.log 2>&1; status=$$?; cat $(CASES_OUT)/mask_layers.log; \
	if [ $$status -ne 1 ]; then echo "case mask-layers: exit $$status, not 1, on a moved Activ shape"; exit 1; fi

# CI: the release 1.1 bench and design checks on the patched sources
.PHONY: ci-function-eco1
ci-function-eco1: eco1-src
	signoff run signoff/rudp_top_eco1.toml --only design,bench --out $(CI_OUT)/function_eco1
