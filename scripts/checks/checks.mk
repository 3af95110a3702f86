# Project checks beyond the sign-off command, one target each (make check-decap LEVEL=rudp_link)

CHECKS := scripts/checks
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_THREADS ?= 4
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA ?= sta -threads $(CHECK_THREADS)

# The four-state simulator comes from the tools include. A netlist may need other options.
SIM4_GATES ?= $(SIM4)

CHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECK_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_TECH_LEF := $(CHECK_CELLS)/lef/sg13g2_tech.lef
CHECK_KIT_LEFS := $(CHECK_TECH_LEF) $(CHECK_CELLS)/lef/sg13g2_stdcell.lef $(foreach m,$(CHECK_MACROS),$(CHECK_SRAMS)/lef/$(m).lef)

# Level and its files, by default those that the sign-off command leaves
LEVEL ?= rudp_top
TOP_LEVEL ?= rudp_top
PARTITION ?= rudp_link
PARTITION_INSTANCES ?= u_link0 u_link1 u_link2 u_link3
SIGNOFF_DIR ?= build/signoff
LEVEL_OUT ?= $(SIGNOFF_DIR)/$(LEVEL)
PARTITION_OUT ?= $(SIGNOFF_DIR)/$(PARTITION)
TOP_OUT ?= $(SIGNOFF_DIR)/$(TOP_LEVEL)
CHECK_OUT ?= build/checks/$(LEVEL)
ODB ?= $(LEVEL_OUT)/layout/final.odb
DEF ?=
# A top's DEF also needs the partition's LEF in LEFS.
LEFS ?= $(CHECK_KIT_LEFS)
NETLIST ?= $(LEVEL_OUT)/layout/final.v
PARTITION_NETLIST ?= $(PARTITION_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
GDS ?= $(or $($(LEVEL)_out),build/flow_top)/6_final.gds

ifeq ($(LEVEL),$(PARTITION))
LEVEL_NETLISTS ?= $(NETLIST)
SCAN_CHAINS ?= 4
SCAN_CLOCKS ?= core_clk
UTILIZATION_TARGET ?= 53
level_spefs = $(LEVEL_OUT)/parasitics/$(1).spef
else
LEVEL_NETLISTS ?= $(NETLIST) $(PARTITION_NETLIST)
SCAN_CHAINS ?= 20
SCAN_CLOCKS ?= core_clk reg_clk
UTILIZATION_TARGET ?= 54
level_spefs = $(LEVEL_OUT)/parasitics/$(1).spef $(foreach i,$(PARTITION_INSTANCES),$(i)=$(PARTITION_OUT)/parasitics/$(1).spef)
endif

# Corners and modes
TIMING_CORNERS ?= slow fast
CORNER_NAME_slow ?= slow_1p08V_125C
CORNER_NAME_fast ?= fast_1p32V_m40C
CORNER_NAME_typ ?= typ_1p20V_25C
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C. Liberty is the flow
# platform's copy where it has one, as sign-off reads it: the kit's own slow cells timed a path in
# the top 14 ps slower than sign-off did.
corner_libs = $(call platform_lib,sg13g2_stdcell_$(1),$(CHECK_CELLS)) \
	$(foreach m,$(CHECK_MACROS),$(call platform_lib,$(m)_$(or $(2),$(1)),$(CHECK_SRAMS)))
CORNER_LIBS_slow ?= $(call corner_libs,slow_1p08V_125C)
CORNER_LIBS_fast ?= $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
CORNER_LIBS_typ ?= $(call corner_libs,typ_1p20V_25C)
# Simulation models come from the kit's own Liberty, whose functions the model writer reads.
SIM_LIBS_typ ?= $(CHECK_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(CHECK_MACROS),$(CHECK_SRAMS)/lib/$(m)_typ_1p20V_25C.lib)
CORNER_SPEFS_slow ?= $(call level_spefs,$(CORNER_NAME_slow))
CORNER_SPEFS_fast ?= $(call level_spefs,$(CORNER_NAME_fast))
CORNER_SPEFS_typ ?= $(call level_spefs,$(CORNER_NAME_typ))
MODES ?= func scan_shift scan_capture mbist
mode_sdc = $(or $(SDC_$(1)),constraints/$(LEVEL)/$(1).sdc)
comma := ,
space := $(subst ,, )
timing_arguments = --top $(or $(TIMING_TOP),$(LEVEL)) $(foreach n,$(or $(TIMING_NETLISTS),$(LEVEL_NETLISTS)),--netlist $(n)) \
	$(foreach m,$(MODES),--mode $(m)=$(call mode_sdc,$(m))) \
	$(foreach c,$(TIMING_CORNERS),--corner $(c)=$(subst $(space),$(comma),$(strip $(CORNER_LIBS_$(c))))) \
	$(foreach c,$(TIMING_CORNERS),$(foreach s,$(CORNER_SPEFS_$(c)),--spef $(c)=$(s)))

# $(call check_log,NAME,COMMAND): runs one check into its log and shows the CHECK line
define check_log
	@mkdir -p $(CHECK_OUT)
	@$(2) > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E "^(CHECK|miss:) " $(CHECK_OUT)/$(1).log; \
	grep -q "^CHECK .* PASS (" $(CHECK_OUT)/$(1).log && ! grep -q "^CHECK .* FAIL (" $(CHECK_OUT)/$(1).log \
	&& exit $$status || { echo "$(1): see $(CHECK_OUT)/$(1).log"; exit 1; }
endef

layout_inputs = CHECK_ODB=$(if $(DEF),,$(ODB)) CHECK_DEF=$(DEF) CHECK_LEFS="$(LEFS)"

.PHONY: check-scan check-xprop-rtl check-xprop-netlist check-utilization check-channels check-decap
.PHONY: check-spares check-ir-sum check-current-density check-idle-power check-tm2 check-clock-slew
.PHONY: check-flat-timing check-antenna-strict check-handoff-sdc

# Scan shift on the final netlist; chains are traced from the netlist
SCAN_TOP ?= $(LEVEL)
SCAN_NETLISTS ?= $(LEVEL_NETLISTS)
SCAN_LIBS ?= $(SIM_LIBS_typ)
SCAN_HOLD ?= core_rst_n=1 reg_rst_n=1 scan_en=1 test_mode=1 mbist_en=0
check-scan:
	$(call check_log,scan,$(CHECK_PYTHON) $(CHECKS)/scan_shift.py $(SCAN_NETLISTS) --top $(SCAN_TOP) \
		$(foreach l,$(SCAN_LIBS),--liberty $(l)) $(foreach c,$(SCAN_CLOCKS),--clock $(c)) \
		$(foreach s,$(SCAN_HOLD),--set $(s)) --chains $(SCAN_CHAINS) --max-length 1000 --period 40 \
		--threads $(CHECK_THREADS) --work $(CHECK_OUT)/scan)

# Four-state reset check of the top's control outputs, on the RTL and on a netlist
XPROP_TOP ?= $(TOP_LEVEL)
XPROP_CLOCKS ?= core_clk=8.695 reg_clk=50
XPROP_RESETS ?= core_rst_n=core_clk=16 reg_rst_n=reg_clk=32
XPROP_SET ?=
XPROP_CONTROL ?= nack_tdest
# judged past the partitions' sweep (about 515 core cycles), so the outputs are seen once initialized
XPROP_AFTER ?= 1000
XPROP_KIT_MODELS ?= $(CHECK_CELLS)/verilog/sg13g2_udp.v $(CHECK_CELLS)/verilog/sg13g2_stdcell.v \
	$(CHECK_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach m,$(CHECK_MACROS),$(CHECK_SRAMS)/verilog/$(m).v)
XPROP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/link/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(XPROP_KIT_MODELS)
XPROP_NETLISTS ?= $(TOP_NETLIST) $(PARTITION_NETLIST) $(XPROP_KIT_MODELS)
xprop_arguments = --top $(XPROP_TOP) $(foreach c,$(XPROP_CLOCKS),--clock $(c)) $(foreach r,$(XPROP_RESETS),--reset $(r)) \
	$(foreach s,$(XPROP_SET),--set $(s)) $(foreach c,$(XPROP_CONTROL),--control $(c)) --after $(XPROP_AFTER) --define FUNCTIONAL
check-xprop-rtl:
	$(call check_log,xprop_rtl,$(CHECK_PYTHON) $(CHECKS)/xprop.py --sim "$(SIM4)" $(xprop_arguments) \
		$(foreach f,$(XPROP_RTL),--file $(f)) --work $(CHECK_OUT)/xprop_rtl)
check-xprop-netlist:
	$(call check_log,xprop_netlist,$(CHECK_PYTHON) $(CHECKS)/xprop.py --sim "$(SIM4_GATES)" $(xprop_arguments) \
		$(foreach f,$(XPROP_NETLISTS),--file $(f)) --work $(CHECK_OUT)/xprop_netlist)

# Utilization, plain channels between partitions, decap share and spare cells of a routed level
UTILIZATION_TOLERANCE ?= 1.0
check-utilization:
	$(call check_log,utilization,$(layout_inputs) CHECK_TARGET_PCT=$(UTILIZATION_TARGET) \
		CHECK_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE) $(CHECK_OPENROAD) $(CHECKS)/utilization.tcl)

CHANNEL_MAX_UM ?= 30
check-channels:
	$(call check_log,channels,$(layout_inputs) CHECK_PARTITION=$(PARTITION) CHECK_MAX_UM=$(CHANNEL_MAX_UM) \
		$(CHECK_OPENROAD) $(CHECKS)/channels.tcl)

DECAP_MIN_PCT ?= 5.0
check-decap:
	$(call check_log,decap,$(layout_inputs) CHECK_MIN_PCT=$(DECAP_MIN_PCT) $(CHECK_OPENROAD) $(CHECKS)/decap.tcl)

SPARE_PATTERN ?= spare_*
SPARE_MIN_PCT ?= 0.75
SPARE_MAX_PCT ?= 1.5
SPARE_MAX_UM ?= 150
SPARE_GROUP_UM ?= 20
check-spares:
	$(call check_log,spares,$(layout_inputs) CHECK_SPARE_PATTERN="$(SPARE_PATTERN)" CHECK_MIN_PCT=$(SPARE_MIN_PCT) \
		CHECK_MAX_PCT=$(SPARE_MAX_PCT) CHECK_MAX_UM=$(SPARE_MAX_UM) CHECK_GROUP_UM=$(SPARE_GROUP_UM) \
		$(CHECK_OPENROAD) $(CHECKS)/spares.tcl)

# Static IR of both levels summed at 1.25 times full load, and supply current density per level
IR_TOP ?= $(TOP_OUT)/ir
IR_PARTITION ?= $(PARTITION_OUT)/ir
IR_DIR ?= $(LEVEL_OUT)/ir
IR_SCALE ?= 1.25
check-ir-sum:
	$(call check_log,ir_sum,$(CHECK_PYTHON) $(CHECKS)/ir_sum.py --top-ir $(IR_TOP) --partition-ir $(IR_PARTITION) \
		--instances $(subst $(space),$(comma),$(strip $(PARTITION_INSTANCES))) --power VDD --ground VSS \
		--supply 1.2 --scale $(IR_SCALE) --limit-pct 2.0)

check-current-density:
	$(call check_log,supply_shapes,$(layout_inputs) CHECK_SHAPES_OUT=$(CHECK_OUT)/supply_shapes.txt \
		$(CHECK_OPENROAD) $(CHECKS)/ir_shapes.tcl)
	$(call check_log,current_density,$(CHECK_PYTHON) $(CHECKS)/current_density.py --tech-lef $(CHECK_TECH_LEF) \
		--level $(LEVEL)=$(IR_DIR)=$(CHECK_OUT)/supply_shapes.txt --nets VDD$(comma)VSS --scale $(IR_SCALE) --limit-pct 70)

# Idle against full-load standard-cell power, from windows of the bench's runs on the final netlists
IDLE_TOP ?= $(TOP_LEVEL)
IDLE_NETLISTS ?= $(TOP_NETLIST) $(PARTITION_NETLIST)
IDLE_BENCH ?= tb/rudp_tb_pkg.sv tb/rudp_top_tb.sv
IDLE_BENCH_TOP ?= rudp_top_tb
IDLE_INCDIRS ?= tb
# The macros take the bench's models around the kit's cores, as in sign-off's simulations.
IDLE_SIM_MODELS ?= $(CHECK_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/sram_models.sv
IDLE_LIBERTY ?= $(SIM_LIBS_typ)
IDLE_SPEFS ?= $(TOP_OUT)/parasitics/$(CORNER_NAME_typ).spef \
	$(foreach i,$(PARTITION_INSTANCES),$(i)=$(PARTITION_OUT)/parasitics/$(CORNER_NAME_typ).spef)
IDLE_SDC ?= constraints/$(TOP_LEVEL)/func.sdc
IDLE_LIMIT_PCT ?= 15
check-idle-power:
	$(call check_log,idle_power,$(CHECK_PYTHON) $(CHECKS)/idle_power.py --top $(IDLE_TOP) \
		$(foreach n,$(IDLE_NETLISTS),--netlist $(n)) $(foreach b,$(IDLE_BENCH),--bench $(b)) \
		--bench-top $(IDLE_BENCH_TOP) --scope TOP/$(IDLE_BENCH_TOP)/dut $(foreach i,$(IDLE_INCDIRS),--incdir $(i)) \
		$(foreach l,$(SIM_LIBS_typ),--sim-liberty $(l)) $(foreach m,$(IDLE_SIM_MODELS),--sim-model $(m)) \
		--define FUNCTIONAL --load-run +test=full_load --load-window load_start_ns$(comma)load_end_ns \
		--idle-run +test=idle --idle-window idle_start_ns$(comma)idle_end_ns \
		--liberty $(subst $(space),$(comma),$(strip $(IDLE_LIBERTY))) $(foreach s,$(IDLE_SPEFS),--spef $(s)) \
		--sdc $(IDLE_SDC) --limit-pct $(IDLE_LIMIT_PCT) --threads $(CHECK_THREADS) --work $(CHECK_OUT)/idle_power)

# TopMetal2 spacing of wide lines on the final GDS
check-tm2:
	$(call check_log,tm2,$(CHECK_PYTHON) $(CHECKS)/tm2_spacing.py $(GDS) --layer 134/0 --width 5.0 --space 5.0 --run 50.0)

# Antennas on the final GDS with a stricter copy of the kit's deck, which counts a gate as unprotected
# on every layer below the one that first joins its diode (outside CI: over half an hour at the top)
check-antenna-strict:
	$(call check_log,antenna_strict,$(CHECK_PYTHON) $(CHECKS)/antenna_strict.py $(GDS) --top $(LEVEL) \
		--work $(CHECK_OUT)/antenna_strict)

# Grid, angle and pin-layer rules on the final GDS with the kit's SRAMs as black boxes at every depth,
# where sign-off judges the layout of the SRAMs inside a partition
OFFGRID_BLACK_BOXES ?= RM_IHPSG13_*_bm_bist
check-offgrid:
	$(call check_log,offgrid,$(CHECK_PYTHON) $(CHECKS)/offgrid.py $(GDS) --top $(LEVEL) \
		$(foreach p,$(OFFGRID_BLACK_BOXES),--black-box '$(p)') --work $(CHECK_OUT)/offgrid)

# Clock-path slew of a level, and flat timing across the hierarchy, each mode at each corner
check-clock-slew:
	$(call check_log,clock_slew,$(CHECK_PYTHON) $(CHECKS)/timing_runs.py clock_slew $(timing_arguments) \
		--tool "$(CHECK_STA)" --log $(CHECK_OUT)/clock_slew)

check-flat-timing:
	$(call check_log,flat_timing,$(CHECK_PYTHON) $(CHECKS)/timing_runs.py flat $(timing_arguments) \
		--tool "$(CHECK_STA)" --log $(CHECK_OUT)/flat_timing)

# Clock insertion delay of each clock at each corner, across the hierarchy, in the functional mode:
# a report for the chip's clock tree (make clock-insertion LEVEL=rudp_top), not a check with a limit
INSERTION_CORNERS ?= slow typ fast
.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(CHECK_OUT)/clock_insertion
	@for corner in $(INSERTION_CORNERS); do \
	case $$corner in slow) libs="$(CORNER_LIBS_slow)"; spefs="$(CORNER_SPEFS_slow)";; \
	typ) libs="$(CORNER_LIBS_typ)"; spefs="$(CORNER_SPEFS_typ)";; fast) libs="$(CORNER_LIBS_fast)"; spefs="$(CORNER_SPEFS_fast)";; esac; \
	CHECK_TOP=$(LEVEL) CHECK_NETLISTS="$(LEVEL_NETLISTS)" CHECK_SDC="$(call mode_sdc,func)" CHECK_LIBERTY="$$libs" \
	CHECK_SPEFS="$$spefs" CHECK_CORNER=$$corner SIGNOFF_MODE=func SIGNOFF_CORNER=$$corner \
	$(CHECK_STA) -no_init -no_splash -exit $(CHECKS)/clock_insertion.tcl > $(CHECK_OUT)/clock_insertion/$$corner.log 2>&1; \
	grep -q "^CHECK clock_insertion_ns .* PASS" $(CHECK_OUT)/clock_insertion/$$corner.log \
	|| { grep "^CHECK" $(CHECK_OUT)/clock_insertion/$$corner.log; echo "see $(CHECK_OUT)/clock_insertion/$$corner.log"; exit 1; }; \
	grep "^RESULT" $(CHECK_OUT)/clock_insertion/$$corner.log | cut -d" " -f2-; done

# The hand-off SDC against the project's constraints in every mode, on the hand-off's netlist and SPEF,
# with the slow and fast corners in one session as the hand-off was written
HANDOFF_DIR ?= build/handoff/$(LEVEL)
HANDOFF_TOP ?= $(LEVEL)
HANDOFF_NETLISTS ?= $(HANDOFF_DIR)/$(LEVEL).v
HANDOFF_CORNERS ?= slow fast
handoff_corner_libs = $(CORNER_LIBS_$(1)) $(if $(filter $(LEVEL),$(TOP_LEVEL)),build/handoff/$(PARTITION)/$(PARTITION)_$(1).lib)
handoff_spef = $(or $(HANDOFF_SPEF_$(1)),$(HANDOFF_DIR)/$(LEVEL)_$(1).spef)
handoff_sdc = $(or $(HANDOFF_SDC_$(1)),$(HANDOFF_DIR)/$(LEVEL)_$(1).sdc)
check-handoff-sdc:
	$(call check_log,handoff_sdc,$(CHECK_PYTHON) $(CHECKS)/handoff_sdc.py --top $(HANDOFF_TOP) \
		$(foreach n,$(HANDOFF_NETLISTS),--netlist $(n)) $(foreach m,$(MODES),--mode $(m)=$(call mode_sdc,$(m))$(comma)$(call handoff_sdc,$(m))) \
		$(foreach c,$(HANDOFF_CORNERS),--corner $(c)=$(subst $(space),$(comma),$(strip $(call handoff_corner_libs,$(c)))) \
		--spef $(c)=$(call handoff_spef,$(c))) --tool "$(CHECK_STA)" --log $(CHECK_OUT)/handoff_sdc)

# Every check on its bad input in tests/cases: each must fail on a measured figure.
CASES_OUT := build/checks/cases
CASE_LEFS := $(CHECK_TECH_LEF) $(CHECK_CELLS)/lef/sg13g2_stdcell.lef tests/cases/case_partition.lef
case_layout := DEF=tests/cases/layout_sparse.def LEFS="$(CASE_LEFS)" PARTITION=case_partition
case_timing := TIMING_TOP=power_case TIMING_NETLISTS=tests/cases/power_case.v MODES=tight \
	SDC_tight=tests/cases/timing_tight.sdc TIMING_CORNERS=slow CORNER_SPEFS_slow=tests/cases/power_case.spef

# $(call check_case,CHECK,VARIABLES)
define check_case
.PHONY: check-case-$(1)
check-case-$(1):
	@mkdir -p $(CASES_OUT)
	@if $$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$(1) CHECK_OUT=$(CASES_OUT)/$(1) $(2) \
		> $(CASES_OUT)/$(1).log 2>&1; then echo "case $(1): passed its bad input"; exit 1; fi; \
	line=$$$$(grep "^CHECK " $(CASES_OUT)/$(1).log | tail -1); \
	case "$$$$line" in *"FAIL (could not run"*|"") echo "case $(1): did not run: $$$$line"; exit 1;; esac; \
	echo "case $(1): fails as it must: $$$$line"
endef

$(eval $(call check_case,scan,LEVEL=scan_case SCAN_NETLISTS=tests/cases/scan_stuck_clock.v SCAN_CHAINS=2 SCAN_CLOCKS=core_clk))
$(eval $(call check_case,xprop-rtl,XPROP_TOP=xprop_case XPROP_RTL=tests/cases/xprop_case.sv XPROP_CLOCKS=clk=10 XPROP_RESETS=rst_n=clk=16 XPROP_CONTROL=))
$(eval $(call check_case,utilization,$(case_layout) UTILIZATION_TARGET=54))
$(eval $(call check_case,channels,$(case_layout)))
$(eval $(call check_case,decap,$(case_layout)))
$(eval $(call check_case,spares,$(case_layout)))
$(eval $(call check_case,ir-sum,IR_TOP=tests/cases/ir_hot_top IR_PARTITION=tests/cases/ir_hot_link PARTITION_INSTANCES="u_link0 u_link1"))
$(eval $(call check_case,current-density,DEF=tests/cases/ir_hot_link/grid.def LEFS="$(CASE_LEFS)" IR_DIR=tests/cases/ir_hot_link))
$(eval $(call check_case,idle-power,IDLE_TOP=power_case IDLE_NETLISTS=tests/cases/power_case.v IDLE_BENCH=tests/cases/power_case_tb.sv IDLE_BENCH_TOP=power_case_tb IDLE_INCDIRS= IDLE_SIM_MODELS= SIM_LIBS_typ=$(CHECK_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib IDLE_SPEFS=tests/cases/power_case.spef IDLE_SDC=tests/cases/power_case.sdc))
$(eval $(call check_case,tm2,GDS=$(CASES_OUT)/tm2_illegal.gds))
$(eval $(call check_case,antenna-strict,GDS=$(CASES_OUT)/antenna_long_wire.gds LEVEL=antenna_case))
$(eval $(call check_case,offgrid,GDS=$(CASES_OUT)/offgrid_pin.gds LEVEL=offgrid_case))
$(eval $(call check_case,clock-slew,$(case_timing)))
$(eval $(call check_case,flat-timing,$(case_timing)))
$(eval $(call check_case,handoff-sdc,LEVEL=handoff_case HANDOFF_TOP=power_case HANDOFF_NETLISTS=tests/cases/power_case.v MODES=func SDC_func=tests/cases/handoff_case.sdc HANDOFF_SDC_func=tests/cases/handoff_case_no_false_path.sdc HANDOFF_CORNERS=slow HANDOFF_SPEF_slow=tests/cases/power_case.spef))
$(eval $(call check_case,proof-scanner,SCANNER_MUTATION=tests/cases/scanner_gap_inverted.mutation))
$(eval $(call check_case,proof-link-rx,LINK_RX_MUTATION=tests/cases/link_rx_checksum_unguarded.mutation))
$(eval $(call check_case,proof-link-regs,LINK_REGS_MUTATION=tests/cases/link_regs_word_kept.mutation))
$(eval $(call check_case,proof-state-load,STATE_LOAD_MUTATION=tests/cases/arbiter_header_load_dropped.mutation))
$(eval $(call check_case,proof-arrival-reads,ARRIVAL_READS_RTL=tests/cases/arrival_window_every_cycle.mutation))
$(eval $(call check_case,proof-scanner-reads,SCANNER_READS_RTL=tests/cases/scanner_empty_every_cycle.mutation))
$(eval $(call check_case,proof-link-regs-reads,LINK_REGS_READS_RTL=tests/cases/link_regs_answer_unready.mutation))
$(eval $(call check_case,arbiter-order,ORDER_RTL=scripts/proofs/link_partition_98.mutation))
$(eval $(call check_case,proof-cfg-port,CFG_PORT_MUTATION=tests/cases/cfg_port_address_unrequested.mutation))
$(eval $(call check_case,fabric-gate,FABRIC_GATE_RTL=tests/cases/fabric_count_while_idle.mutation))
$(eval $(call check_case,proof-payload,PAYLOAD_MUTATION=tests/cases/payload_abort_inverted.mutation))
$(eval $(call check_case,proof-payload-ends,ENDS_MUTATION=tests/cases/link_rx_end_every_word.mutation))
$(eval $(call check_case,proof-port-lookups,LOOKUPS_MUTATION=tests/cases/port_lookup_not_held.mutation))
$(eval $(call check_case,proof-request-write,REQUEST_WRITE_MUTATION=tests/cases/request_write_cleared_in_frame.mutation))

check-case-antenna-strict: $(CASES_OUT)/antenna_long_wire.gds
$(CASES_OUT)/antenna_long_wire.gds: tests/cases/antenna_long_wire.py
	@mkdir -p $(CASES_OUT)
	$(CHECK_PYTHON) $< $@

check-case-offgrid: $(CASES_OUT)/offgrid_pin.gds
$(CASES_OUT)/offgrid_pin.gds: tests/cases/offgrid_pin.py
	@mkdir -p $(CASES_OUT)
	$(CHECK_PYTHON) $< $@

check-case-tm2: $(CASES_OUT)/tm2_illegal.gds
$(CASES_OUT)/tm2_illegal.gds: tests/cases/tm2_parallel_lines.py
	@mkdir -p $(CASES_OUT)
	$(CHECK_PYTHON) $< $(CASES_OUT)/tm2_legal.gds $@

CHECK_CASES := scan xprop-rtl utilization channels decap spares ir-sum current-density idle-power tm2 antenna-strict \
	offgrid clock-slew flat-timing handoff-sdc proof-scanner proof-link-rx \
	proof-link-regs proof-state-load proof-arrival-reads proof-scanner-reads proof-link-regs-reads arbiter-order \
	proof-cfg-port fabric-gate proof-payload proof-payload-ends proof-port-lookups proof-request-write
.PHONY: check-tests
check-tests: $(foreach c,$(CHECK_CASES),check-case-$(c))
	@echo "check-tests: all $(words $(CHECK_CASES)) checks fail on their bad inputs"
