# rudp_top placement: global placement with pins and scan chains, then repair and detailed placement

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/rudp_top/setup.tcl
source flow/rudp_top/scan.tcl

if {$::env(FLOW_STAGE) eq "global"} {
    load_top_stage 1_floorplan slow

    # A first placement without the pins' pull orders the scan chains; the second sees them.
    global_placement -skip_io -density $::place_density
    stitch_top_chains

    global_placement -timing_driven -density $::place_density
    estimate_parasitics -placement
    check_flow_rules
    report_stage 2_global_place
    save_stage 2_global_place
} else {
    load_top_stage 2_global_place slow
    estimate_parasitics -placement

    # The scan enable, the resets and every other high-fanout net get their buffer trees here.
    repair_design
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    estimate_parasitics -placement
    check_flow_rules
    report_stage 3_place
    save_stage 3_place
}
