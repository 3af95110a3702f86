# Project targets: continuous integration and the whole sign-off of both levels

include model/model.mk

CI_OUT := build/ci

.PHONY: ci ci-function ci-top-early signoff signoff-link signoff-top checks-link checks-top

# continuous integration
# The function checks of RTL and bench, the partition through global placement with its floorplan
# and scan check, equivalence and early sign-off, the top's early sign-off on a netlist that takes
# the partitions as black boxes, every project check on its bad input, the proofs of the surviving
# mutants that no test can catch, and the spare ECO script on its bad input.
ci: ci-function ci-link ci-top-early check-tests proof-survivors check-spare-eco-faults-link

ci-function:
	signoff run signoff/rudp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

$(CI_OUT)/rudp_top_synth/synth.v: $(rudp_top_rtl) $(rudp_link_rtl_top) $(rudp_top_synth_sdc) tools/synth.tcl
	$(call synthesize_early,rudp_top,$(CI_OUT)/rudp_top_synth)

ci-top-early: $(CI_OUT)/rudp_top_synth/synth.v
	signoff run signoff/rudp_top.toml --early $< --out $(CI_OUT)/top_early

# whole sign-off
# Each level is rebuilt to its filled GDS first; the partition is judged before the top, whose
# levels check reads the partition's run. Sign-off writes to build/signoff/NAME, where the project
# checks read it.
# Memory and swap are checked before anything starts. The top's DRC takes the partition as a black
# box once the partition's run has passed; otherwise it judges the partition's GDS inside and outgrows
# a 47 GB machine. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_MEMORY_GB_rudp_link := 16
SIGNOFF_MEMORY_GB_rudp_top := 72
SIGNOFF_MEMORY_GB_rudp_top_passed := 24
PARTITION_REPORT := build/signoff/rudp_link/report.json

.PHONY: check-memory-rudp_link check-memory-rudp_top
check-memory-rudp_link:
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_link) rudp_link

check-memory-rudp_top:
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_top) rudp_top $(PARTITION_REPORT) $(SIGNOFF_MEMORY_GB_rudp_top_passed)

signoff:
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_link) rudp_link
	@scripts/check_memory.sh $(SIGNOFF_MEMORY_GB_rudp_top_passed) rudp_top
	$(MAKE) signoff-link signoff-top checks-link checks-top

# The hand-off views take their parasitics and IR tables from sign-off, and the whole run compares
# the committed views with the built ones ([[rebuilt]]). So a first run of parasitics and IR alone
# goes ahead of each level's hand-off, and the whole run follows it; both judge the same final DEF.
signoff-link: check-memory-rudp_link gds-link views-link
	signoff run signoff/rudp_link.toml --only parasitics,ir -j $(THREADS) --out build/signoff/rudp_link
	$(MAKE) handoff-link
	signoff run signoff/rudp_link.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: check-memory-rudp_top gds-top
	signoff run signoff/rudp_top.toml --only parasitics,ir -j $(THREADS) --out build/signoff/rudp_top
	$(MAKE) handoff-top
	signoff run signoff/rudp_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

checks-link:
	$(MAKE) LEVEL=rudp_link check-scan check-utilization check-decap check-spares check-clock-slew check-current-density \
	clock-insertion

checks-top:
	$(MAKE) LEVEL=rudp_top check-scan check-utilization check-decap check-spares check-clock-slew check-current-density \
	check-channels check-ir-sum check-idle-power check-tm2 check-flat-timing check-xprop-rtl check-xprop-netlist \
	check-antenna-strict check-offgrid clock-insertion

# Placed cells of each level by class, from its final DEF and synthesized netlist
.PHONY: cell-classes
cell-classes: gds-link gds-top
	$(foreach level,rudp_link rudp_top,python3 scripts/cell_classes.py --def $($(level)_out)/6_final.def \
	--netlist $($(level)_out)/synth.v --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef --markdown &&) true

# Metal-only ECO with the spare groups (flow/lib/spare_eco.tcl):
#   make spare-eco-link SPARE_ECO=FILE   edits on the partition's final layout
#   make spare-eco-top SPARE_ECO=FILE    edits on the top's
# The result goes to build/spare_eco/LEVEL under the final stage's names, with its filled GDS, so that
# sign-off judges it as it stands: signoff run signoff/LEVEL.toml -D flow=build/spare_eco/LEVEL.
SPARE_ECO ?=
SPARE_ECO_OUT ?= build/spare_eco
.PHONY: spare-eco-link spare-eco-top check-spare-eco-faults-link spare-eco-equivalence-link

# $(call spare_eco,LEVEL,OUT,EDITS)
define spare_eco
	@test -n "$(3)" || { echo "spare ECO: name the edits, SPARE_ECO=FILE"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/logs $(2)/reports
	cp $($(1)_out)/synth.v $(2)/synth.v && cp -r $($(1)_out)/synth $(2)/synth
	FLOW_OUT=$(2) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_ECO=$(3) FLOW_ECO_DB=$($(1)_out)/6_final.odb \
	FLOW_ECO_OUT=6_final $(PNR) flow/lib/spare_eco.tcl > $(2)/logs/spare_eco.log 2>&1 \
	|| { grep "^spare_eco\|Error" $(2)/logs/spare_eco.log | tail -25; exit 1; }
	@grep "^spare_eco" $(2)/logs/spare_eco.log
endef

spare-eco-link: final-link
	$(call spare_eco,rudp_link,$(SPARE_ECO_OUT)/rudp_link,$(SPARE_ECO))
	$(GDS_PYTHON) $(rudp_link_gds_script) --def $(SPARE_ECO_OUT)/rudp_link/6_final.def --top rudp_link \
	--tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map $(foreach f,$(rudp_link_gds_lefs),--lef $(f)) \
	$(foreach f,$(rudp_link_gds_layouts),--gds $(f)) --threads $(THREADS) --out $(SPARE_ECO_OUT)/rudp_link/6_final.gds \
	> $(SPARE_ECO_OUT)/rudp_link/logs/6_final_gds.log 2>&1 || { tail -20 $(SPARE_ECO_OUT)/rudp_link/logs/6_final_gds.log; exit 1; }

spare-eco-top: export FLOW_PARTITION_VIEWS = $(rudp_top_block_views)
spare-eco-top: final-top gds-link
	$(call spare_eco,rudp_top,$(SPARE_ECO_OUT)/rudp_top,$(SPARE_ECO))
	$(GDS_PYTHON) flow/rudp_top/gds.py --def $(SPARE_ECO_OUT)/rudp_top/6_final.def --top rudp_top \
	--tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map $(foreach f,$(rudp_top_gds_lefs),--lef $(f)) \
	$(foreach f,$(rudp_top_gds_layouts),--gds $(f)) --partition-gds $(rudp_top_block_out)/6_final.gds \
	--out $(SPARE_ECO_OUT)/rudp_top/6_final.gds \
	> $(SPARE_ECO_OUT)/rudp_top/logs/6_final_gds.log 2>&1 || { tail -20 $(SPARE_ECO_OUT)/rudp_top/logs/6_final_gds.log; exit 1; }

# The ECO script on edits that resize a cell must stop, since the fix would then need new base layers.
check-spare-eco-faults-link: final-link
	@if $(MAKE) --no-print-directory spare-eco-link SPARE_ECO=tests/cases/spare_eco_resize.tcl \
	SPARE_ECO_OUT=build/checks/cases/spare_eco > /dev/null 2>&1; then \
	echo "spare ECO: a resized cell was not found"; exit 1; fi
	@grep "not metal-only" build/checks/cases/spare_eco/rudp_link/logs/spare_eco.log

# The partition's ECO netlist against the RTL, as the flow's netlists are proved
rudp_link_eco_top := rudp_link
rudp_link_eco_out := $(SPARE_ECO_OUT)/rudp_link
rudp_link_eco_macros = $(rudp_link_macros)
rudp_link_eco_clocks = $(rudp_link_clocks)
rudp_link_eco_reset = $(rudp_link_reset)
rudp_link_eco_rtl = $(rudp_link_rtl)
spare-eco-equivalence-link:
	$(call equivalence,rudp_link_eco,$(SPARE_ECO_OUT)/rudp_link/6_final.v)
