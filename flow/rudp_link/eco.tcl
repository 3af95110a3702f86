# rudp_link ECO on the routed database: every script in eco/rudp_link runs in name order

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_link/setup.tcl

load_stage 5_route {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::flow_sdc
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules

# edits
# Cells that were placed keep their places; only new and resized cells move.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
foreach edit [lsort [glob -nocomplain eco/$::design/*.tcl]] {
    puts "eco: $edit"
    source $edit
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
global_route -end_incremental

detailed_route -output_drc $::flow_out/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -droute_end_iter 64
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
check_flow_rules 1 1
report_stage 7_eco
save_stage 7_eco
