# rudp_link: stages of the partition beyond the generic ones, from the routed database to the GDS

rudp_link_keys := $(rudp_link_out)/keys
rudp_link_gds_script := flow/rudp_link/gds.py
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ECO on the routed database
$(rudp_link_keys)/eco: $(rudp_link_out)/5_route.odb FORCE
	@$(STAMP) $@ $< $(rudp_link_flow) $(rudp_link_sdc) $(LIBRARY) $(wildcard eco/rudp_link/*.tcl)

$(rudp_link_out)/6_eco.odb: $(rudp_link_keys)/eco
	$(call layout,rudp_link,flow/rudp_link/eco.tcl,eco,6_eco)
	@grep "^eco:" $(rudp_link_out)/logs/6_eco.log

# final database
$(rudp_link_keys)/final: $(rudp_link_out)/6_eco.odb FORCE
	@$(STAMP) $@ $< $(rudp_link_flow) $(rudp_link_sdc) $(LIBRARY)

$(rudp_link_out)/6_final.odb: $(rudp_link_keys)/final
	$(call layout,rudp_link,flow/lib/final.tcl,final,6_final)

# GDS
# The kit's layouts replace the cells' and SRAMs' LEF views, and fill goes into the GDS alone.
rudp_link_gds_lefs := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(rudp_link_macros),$(firstword $(wildcard $(KIT_PLATFORM)/lef/$(m).lef) $(KIT_SRAMS)/lef/$(m).lef))
rudp_link_gds_layouts := $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(foreach m,$(rudp_link_macros),$(KIT_SRAMS)/gds/$(m).gds)

$(rudp_link_keys)/gds: $(rudp_link_out)/6_final.odb FORCE
	@$(STAMP) $@ $(rudp_link_out)/6_final.def $(rudp_link_gds_script)

$(rudp_link_out)/6_final.gds: $(rudp_link_keys)/gds
	$(GDS_PYTHON) $(rudp_link_gds_script) --def $(rudp_link_out)/6_final.def --top rudp_link \
	--tech $(KIT_PLATFORM)/sg13g2.lyt --map $(KIT_PLATFORM)/sg13g2.map $(foreach f,$(rudp_link_gds_lefs),--lef $(f)) \
	$(foreach f,$(rudp_link_gds_layouts),--gds $(f)) --threads $(THREADS) --out $@ \
	> $(rudp_link_out)/logs/6_final_gds.log 2>&1 || { tail -20 $(rudp_link_out)/logs/6_final_gds.log; exit 1; }
	@grep "^gds" $(rudp_link_out)/logs/6_final_gds.log

.PHONY: eco-link final-link gds-link clock-report-link
eco-link: $(rudp_link_out)/6_eco.odb
final-link: $(rudp_link_out)/6_final.odb
gds-link: $(rudp_link_out)/6_final.gds

# Clock insertion delay and skew of a saved stage at the slow and fast corners
rudp_link_clock_stage ?= 6_final
clock-report-link: $(rudp_link_out)/$(rudp_link_clock_stage).odb
	for corner in slow fast; do \
	FLOW_OUT=$(rudp_link_out) FLOW_LEVEL=rudp_link FLOW_THREADS=$(THREADS) FLOW_STAGE=$(rudp_link_clock_stage) \
	FLOW_CORNER=$$corner $(PNR) flow/lib/clock_report.tcl > $(rudp_link_out)/logs/clock_$$corner.log 2>&1 || exit 1; \
	grep "^clock" $(rudp_link_out)/logs/clock_$$corner.log; done

# Layout picture for the documents, from the final DEF
doc/images/rudp_link.png: $(rudp_link_out)/6_final.odb flow/lib/picture.py
	$(GDS_PYTHON) flow/lib/picture.py --def $(rudp_link_out)/6_final.def $(foreach f,$(rudp_link_gds_lefs),--lef $(f)) \
	--ports 'link=link_*' --ports 'test=scan_*,test_mode,mbist_*' --ports 'top=*' --out $@

.PHONY: picture-link
picture-link: doc/images/rudp_link.png
