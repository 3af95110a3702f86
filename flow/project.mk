# Project targets: continuous integration and the whole sign-off of both levels

include model/model.mk

CI_OUT := build/ci

.PHONY: ci ci-function ci-top-early signoff signoff-link signoff-top checks-link checks-top

# continuous integration
# The function checks of RTL and bench, the partition through global placement with its floorplan
# and scan check, equivalence and early sign-off, the top's early sign-off on a netlist that takes
# the partitions as black boxes, every project check on its bad input, and the proofs of the
# surviving mutants that no test can catch.
ci: ci-function ci-link ci-top-early check-tests proof-survivors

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

signoff-link: check-memory-rudp_link gds-link views-link
	signoff run signoff/rudp_link.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: check-memory-rudp_top gds-top
	signoff run signoff/rudp_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

checks-link:
	$(MAKE) LEVEL=rudp_link check-scan check-utilization check-decap check-spares check-clock-slew check-current-density

checks-top:
	$(MAKE) LEVEL=rudp_top check-scan check-utilization check-decap check-spares check-clock-slew check-current-density \
	check-channels check-ir-sum check-idle-power check-tm2 check-flat-timing check-xprop-rtl check-xprop-netlist \
	check-antenna-strict check-offgrid

# Placed cells of each level by class, from its final DEF and synthesized netlist
.PHONY: cell-classes
cell-classes: gds-link gds-top
	$(foreach level,rudp_link rudp_top,python3 scripts/cell_classes.py --def $($(level)_out)/6_final.def \
	--netlist $($(level)_out)/synth.v --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef --markdown &&) true
