# Timing of one saved stage in one mode at the slow corner, with the mode's own constraints

source flow/lib/setup.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
read_timing slow
read_db $::flow_out/$stage.odb
if {$stage ni {1_floorplan 2_global_place 3_place}} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
}
read_sdc constraints/$::design/$mode.sdc
source $::kit_platform/setRC.tcl
if {$stage in {1_floorplan 2_global_place 3_place 4_cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
}

set out $::flow_out/reports/$stage.$mode
puts [format "mode %s %s: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" $mode $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format end > $out.ends.rpt
report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} > $out.paths.rpt
