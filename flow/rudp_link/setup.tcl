# rudp_link: settings of the partition's flow

set ::design rudp_link
set ::flow_sdc constraints/rudp_link/flow.sdc

# macros, by master
set ::bitmap_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::stream_state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set ::payload_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::macro_masters [list $::bitmap_master $::stream_state_master $::payload_master]

# floorplan
# The width is fixed by the column of partitions at the top, and the height follows from the
# netlist. Tree, repair and hold buffers add about 15% to the synthesized and scan-swapped area.
set ::die_width 1540.0
set ::target_utilization 0.53
set ::area_growth 1.15
set ::core_margin_x 9.6
set ::core_margin_y 7.56
set ::macro_halo_x 20.0
set ::macro_halo_y 12.0

# pins
set ::west_pins {link_*}
set ::pin_layer Metal3

# routing layers
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5

# scan
set ::scan_chains 4
set ::scan_enable scan_en
set ::test_mode test_mode

# placement
set ::place_density 0.60
