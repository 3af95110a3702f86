# rudp_top timing of one saved stage in one mode, with extracted or estimated parasitics

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/rudp_top/setup.tcl

set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_MODE)
set corners $::env(FLOW_CORNERS)
set ::clock_tree_built [expr {$stage ni {1_floorplan 2_global_place 3_place}}]
set ::flow_sdc [dict get $::mode_sdcs $mode]
load_top_stage $stage $corners
if {$stage in {5_route 6_final}} {
    extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
} elseif {$stage in {5_global_route}} {
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set out [open $::flow_out/reports/$stage.$mode.rpt w]
puts $out [format "%s %s %s worst setup slack %.3f ns, total negative %.3f ns, worst hold slack %.3f ns" $stage $mode \
    $corners [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $out
report_checks -path_delay max -group_path_count 5 -format end > $::flow_out/reports/$stage.$mode.ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::flow_out/reports/$stage.$mode.paths.rpt
puts [exec cat $::flow_out/reports/$stage.$mode.rpt]
