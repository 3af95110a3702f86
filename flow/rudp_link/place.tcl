# rudp_link placement: global placement with pins and scan chains, then repair and detailed placement

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/rudp_link/setup.tcl

if {$::env(FLOW_STAGE) eq "global"} {
    load_stage 1_floorplan slow

    # A first placement without the pins' pull gives the pins their places, and the chains their
    # order; the second placement then sees both.
    global_placement -skip_io -density $::place_density
    source flow/rudp_link/pins.tcl
    place_pins -hor_layers $::pin_layer -ver_layers Metal2
    stitch_scan_chains

    global_placement -timing_driven -density $::place_density

    # spares
    # Seven columns and four rows of groups leave no point of the core more than 139 um from a
    # group centre, against the reach of 150 um.
    add_spare_groups $::spare_columns $::spare_rows [main_clock_net]

    estimate_parasitics -placement
    check_flow_rules
    report_stage 2_global_place
    save_stage 2_global_place
} else {
    load_stage 2_global_place slow
    estimate_parasitics -placement

    # Every switching port gets its own buffer, so the top sees one cell at each pin. The scan
    # enable and every other high-fanout net get their buffer trees here.
    buffer_ports
    repair_design
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    check_flow_rules 1 1
    report_stage 3_place
    save_stage 3_place
}
