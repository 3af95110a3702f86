# rudp_top: stages of the top beyond the generic ones, and the partition's views and layout

# Every layout stage of the top, and its own views, read the partition's abstract and timing views.
$(rudp_top_out)/%.odb: export FLOW_PARTITION_VIEWS = $(rudp_top_block_views)
$(rudp_top_out)/views/rudp_top.lef: export FLOW_PARTITION_VIEWS = $(rudp_top_block_views)

# partition as a macro
# Synthesis finds each macro's slow Liberty and LEF under the kit's SRAM folder, so the top gets a
# folder of its own laid out the same way, with the kit's dual-port SRAM and the partition's views.
rudp_top_macro_views := $(rudp_top_out)/macro_views
rudp_top_kit_srams := $(KIT)/libs.ref/sg13g2_sram

$(rudp_top_out)/synth.v: KIT_SRAMS = $(rudp_top_macro_views)
$(rudp_top_out)/synth.v: $(rudp_top_keys)/partition

# The partition's views are read, never made, here: its own flow writes them. The key changes with
# their content, and the folder is laid out again each time.
$(rudp_top_keys)/partition: FORCE
	@$(STAMP) $@ $(rudp_top_block_views)/rudp_link_slow.lib $(rudp_top_block_views)/rudp_link.lef
	@mkdir -p $(rudp_top_macro_views)/lib $(rudp_top_macro_views)/lef
	@for master in $(filter RM_%,$(rudp_top_macros)); do \
	ln -sf $(rudp_top_kit_srams)/lib/$${master}_slow_1p08V_125C.lib $(rudp_top_macro_views)/lib/; \
	ln -sf $(rudp_top_kit_srams)/lef/$$master.lef $(rudp_top_macro_views)/lef/; done
	@ln -sf $(abspath $(rudp_top_block_views)/rudp_link.lef) $(rudp_top_macro_views)/lef/rudp_link.lef
	@ln -sf $(abspath $(rudp_top_block_views)/rudp_link_slow.lib) $(rudp_top_macro_views)/lib/rudp_link_slow_1p08V_125C.lib

# global route
$(rudp_top_keys)/global_route: $(rudp_top_out)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(rudp_top_flow) $(rudp_top_sdc) $(LIBRARY)

$(rudp_top_out)/5_global_route.odb: $(rudp_top_keys)/global_route
	$(call layout,rudp_top,flow/rudp_top/global_route.tcl,global_route,5_global_route)

# Detailed routing starts from the global route, with its antenna diodes.
$(rudp_top_out)/5_route.odb: $(rudp_top_out)/5_global_route.odb

# ECO on the routed database, then the final database and GDS
$(rudp_top_keys)/eco: $(rudp_top_out)/5_route.odb FORCE
	@$(STAMP) $@ $< $(rudp_top_flow) $(rudp_top_sdc) $(LIBRARY)

$(rudp_top_out)/6_eco.odb: $(rudp_top_keys)/eco
	$(call layout,rudp_top,flow/rudp_top/eco.tcl,eco,6_eco)
	@grep "^eco:" $(rudp_top_out)/logs/6_eco.log

$(rudp_top_keys)/final: $(rudp_top_out)/6_eco.odb FORCE
	@$(STAMP) $@ $< $(rudp_top_flow) $(rudp_top_sdc) $(LIBRARY)

$(rudp_top_out)/6_final.odb: $(rudp_top_keys)/final
	$(call layout,rudp_top,flow/rudp_top/final.tcl,final,6_final)

# The kit's layouts replace the cells' and SRAMs' LEF views, the partition's GDS its abstract, and
# fill goes into the GDS alone. The partition's GDS is read where it exists, never made here.
rudp_top_gds_lefs := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(filter RM_%,$(rudp_top_macros)),$(firstword $(wildcard $(KIT_PLATFORM)/lef/$(m).lef) $(rudp_top_kit_srams)/lef/$(m).lef)) \
	$(abspath $(rudp_top_block_views)/rudp_link.lef)
rudp_top_gds_layouts := $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(foreach m,$(filter RM_%,$(rudp_top_macros)),$(rudp_top_kit_srams)/gds/$(m).gds)

$(rudp_top_keys)/gds: $(rudp_top_out)/6_final.odb FORCE
	@$(STAMP) $@ $(rudp_top_out)/6_final.def flow/rudp_top/gds.py flow/rudp_link/gds.py \
	$(wildcard $(rudp_top_block_out)/6_final.gds)

$(rudp_top_out)/6_final.gds: $(rudp_top_keys)/gds
	$(GDS_PYTHON) flow/rudp_top/gds.py --def $(rudp_top_out)/6_final.def --top rudp_top \
	--tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map $(foreach f,$(rudp_top_gds_lefs),--lef $(f)) \
	$(foreach f,$(rudp_top_gds_layouts),--gds $(f)) --partition-gds $(rudp_top_block_out)/6_final.gds --out $@ \
	> $(rudp_top_out)/logs/6_final_gds.log 2>&1 || { tail -20 $(rudp_top_out)/logs/6_final_gds.log; exit 1; }
	@grep "^gds" $(rudp_top_out)/logs/6_final_gds.log

# IR estimate at the taps, and the layout picture
$(rudp_top_out)/reports/%.ir.rpt: $(rudp_top_out)/%.odb flow/rudp_top/ir.tcl
	FLOW_OUT=$(rudp_top_out) FLOW_LEVEL=rudp_top FLOW_THREADS=$(THREADS) FLOW_REPORT_STAGE=$* \
	FLOW_PARTITION_VIEWS=$(rudp_top_block_views) $(PNR) flow/rudp_top/ir.tcl > $(rudp_top_out)/logs/ir_$*.log 2>&1 \
	|| { tail -20 $(rudp_top_out)/logs/ir_$*.log; exit 1; }
	cat $@

.PHONY: global-route-top eco-top final-top gds-top ir-top picture-top modes-top
global-route-top: $(rudp_top_out)/5_global_route.odb
eco-top: $(rudp_top_out)/6_eco.odb
final-top: $(rudp_top_out)/6_final.odb
gds-top: $(rudp_top_out)/6_final.gds
ir-top: $(rudp_top_out)/reports/$(rudp_top_check_stage).ir.rpt

picture-top: $(rudp_top_out)/6_final.odb flow/lib/picture.py
	@mkdir -p doc/images
	$(GDS_PYTHON) flow/lib/picture.py --def $(rudp_top_out)/6_final.def $(foreach f,$(rudp_top_gds_lefs),--lef $(f)) \
	--ports 'link0=link0_*' --ports 'link1=link1_*' --ports 'link2=link2_*' --ports 'link3=link3_*' --ports 'nack=nack_*' \
	--ports 'host=host_*' --ports 'cfg=cfg_*' --ports 'test=scan_*,test_mode,mbist_*' --ports 'clock=*_clk,*_rst_n' \
	--out doc/images/rudp_top.png

# Setup and hold of a saved stage in each mode, at the slow and fast corners together
rudp_top_modes_stage ?= 6_final
modes-top: $(rudp_top_out)/$(rudp_top_modes_stage).odb
	for mode in func scan_shift scan_capture mbist; do \
	FLOW_OUT=$(rudp_top_out) FLOW_LEVEL=rudp_top FLOW_THREADS=$(THREADS) FLOW_REPORT_STAGE=$(rudp_top_modes_stage) \
	FLOW_MODE=$$mode FLOW_CORNERS="slow fast" FLOW_PARTITION_VIEWS=$(rudp_top_block_views) \
	$(PNR) flow/rudp_top/modes.tcl > $(rudp_top_out)/logs/modes_$$mode.log 2>&1 || { tail -20 $(rudp_top_out)/logs/modes_$$mode.log; exit 1; }; \
	cat $(rudp_top_out)/reports/$(rudp_top_modes_stage).$$mode.rpt; done

# The grid script on its bad input: locked taps of which one lies on a column strap of the other
# rail. The floorplan stage must stop on it, in a folder of its own.
TAPS_CASE_OUT := build/checks/taps_case
.PHONY: check-taps-faults-top
check-taps-faults-top: $(rudp_top_out)/synth.v
	@mkdir -p $(TAPS_CASE_OUT)/logs
	if FLOW_OUT=$(TAPS_CASE_OUT) FLOW_LEVEL=rudp_top FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(rudp_top_out)/synth.v \
	FLOW_STAGE=floorplan FLOW_PARTITION_VIEWS=$(rudp_top_block_views) FLOW_TAP_LIMITS=tests/cases/taps_off_strap.toml \
	$(PNR) flow/rudp_top/floorplan.tcl > $(TAPS_CASE_OUT)/logs/floorplan.log 2>&1; then \
	echo "check-taps-faults-top: the floorplan passed a tap off its strap"; exit 1; fi
	@grep -m1 "lands on the centre of no column strap" $(TAPS_CASE_OUT)/logs/floorplan.log \
	|| { echo "check-taps-faults-top: the floorplan stopped for another reason"; tail -5 $(TAPS_CASE_OUT)/logs/floorplan.log; exit 1; }
