# rudp_link routing: global route, repair, decap, antennas and detailed route

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_link/setup.tcl

load_stage 4_cts {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::flow_sdc

# global route
# Crowding Metal2 slows the router most, so it keeps the most room there.
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $::flow_out/reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# decap
# Decap goes in before detailed routing, so the router sees it, at 5.2% of the cell area with the
# decap itself counted in, which leaves room for the cells that the ECO may add. The rows
# are filled with decap first, then every decap beyond the share is taken out again, evenly over
# the core, along with the fill that closed the gaps.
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
set decap_target 0.052
set share [expr {min(1.0, $decap_target / (1.0 - $decap_target) * $cell_area / $decap_area)}]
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
set kept_area [expr {$share * $decap_area}]
puts [format "route: %d decap cells kept of %d, %.1f%% of the cell area with decap" $kept [llength $decaps] \
    [expr {100 * $kept_area / ($cell_area + $kept_area)}]]

# antennas
repair_antennas -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $::flow_out/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_end_iter 64
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas
check_placement -verbose

# The stage is written before extraction, which can drop the router's patches.
save_stage 5_route
extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
check_flow_rules 1 1
report_stage 5_route
