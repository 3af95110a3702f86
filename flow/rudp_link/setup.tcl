# rudp_link: settings of the partition's flow

set ::design rudp_link
set ::flow_sdc constraints/rudp_link/flow.sdc

# macros, by master
set ::bitmap_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::stream_state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set ::payload_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::macro_masters [list $::bitmap_master $::stream_state_master $::payload_master]

# floorplan
# The outline is frozen at 1540.00 x 718.20 um, the figure of the specification's die area goal. The
# width is fixed by the column of partitions at the top, and floorplan.tcl still derives the height
# from the netlist as a report. Tree, repair, hold buffers and spares add about 18% to the
# synthesized and scan-swapped area, measured on the routed partition.
set ::die_width 1540.0
set ::die_height 718.2
set ::target_utilization 0.53
set ::area_growth 1.19
set ::core_margin_x 9.6
set ::core_margin_y 7.56
set ::macro_halo_x 20.0
set ::macro_halo_y 12.0

# macro places: corner and orientation of each master
set ::macro_places [list \
    $::bitmap_master {north west R0} \
    $::stream_state_master {south west MX} \
    $::payload_master {north east R0}]

# pins: the first pattern that a port matches gives its edge
set ::pin_sides {link_* west * east}
set ::pin_layer Metal3

# supply pins: full-height straps, and the least width of each rail's straps together
set ::supply_pin_layer TopMetal1
set ::supply_pin_width 100.0

# routing layers
set ::max_signal_layer Metal5
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5

# scan
set ::scan_chains 4
set ::scan_enable scan_en
set ::test_mode test_mode

# placement
set ::place_density 0.60

# spare-cell groups, columns by rows
set ::spare_columns 7
set ::spare_rows 4

# ECO
# Sign-off's slew limit ([electrical] max_slew_ns), and the share of it that the ECO keeps free
set ::slew_limit 1.0
set ::eco_slew_margin 30
