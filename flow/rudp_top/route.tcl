# rudp_top routing: repair on the global route, decap, antennas, detailed route and fill cells

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_top/setup.tcl

set ::clock_tree_built 1
load_top_stage 5_global_route {slow fast}
set_propagated_clock [all_clocks]

# global route
# The same settings as the global route stage, which the strip's congestion check judged.
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
file delete -force $::flow_out/reports/5_route.congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $::flow_out/reports/5_route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# decap
# Decap goes in before detailed routing, so the router sees it, at the share of the cell area that
# setup.tcl gives. The rows are filled with decap first, then every decap beyond the share is taken
# out again, evenly over the core, along with the fill that closed the gaps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $name]} {
        odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_decap_* $name]} {
        lappend decaps $inst
    }
}
set decap_area 0.0
foreach inst $decaps {
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set share [expr {min(1.0, $::decap_share * $cell_area / $decap_area)}]
set kept 0
set index 0
foreach inst $decaps {
    if {int(($index + 1) * $share) > int($index * $share)} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
    }
    incr index
}
global_connect
puts [format "route: %d decap cells kept of %d, %.1f%% of the cell area" $kept [llength $decaps] \
    [expr {100 * $share * $decap_area / $cell_area}]]

# antennas
# The diodes at the partitions' edges went in before the global route; the router's own repair
# takes the rest.
repair_antennas -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $::flow_out/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal1 -droute_end_iter 64
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
check_flow_rules 1 1
report_stage 5_route
save_stage 5_route
