# rudp_link ECO on the routed database: the last timing and electrical repairs, and any edits in eco/rudp_link

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_link/setup.tcl

load_stage 5_route {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::flow_sdc
extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules

# violations
# The SRAMs' output pins carry a capacitance limit that no wire meets, so macro pins are left out
# here; sign-off judges them against the kit's own views.
with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set block [ord::get_db_block]
set electrical 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/\S+\s.*VIOLATED} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    incr electrical
}
# Sign-off extracts at the slow corner's largest RC and starts each chain from a tie cell at zero
# slew, so the drivers of those chains keep the margin below its slew limit.
set ties [tie_chain_slews [expr {(1.0 - $::eco_slew_margin / 100.0) * $::slew_limit}]]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set edits [lsort [glob -nocomplain eco/$::design/*.tcl]]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %d electrical violations, %d tie chain drivers within the margin%s, %d edit scripts" \
    $setup $hold $electrical [llength $ties] [expr {[llength $ties] ? " ([join $ties {, }])" : ""}] [llength $edits]]

if {$setup < 0 || $hold < 0 || $electrical || [llength $ties] || [llength $edits]} {
    # Fill cells come out and go back after routing; decap stays where it is.
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }

    # Cells that were placed keep their places; only new and resized cells move.
    global_route -start_incremental
    set masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    foreach edit $edits {
        puts "eco: $edit"
        source $edit
    }
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 0.05
    foreach driver $ties {
        set name [lindex $driver 0]
        regexp {^(sg13g2_(?:buf|inv))_\d+$} [[[$block findInst $name] getMaster] getName] -> family
        replace_cell $name ${family}_4
    }
    set locked {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental

    repair_antennas -ratio_margin 30
    detailed_route -output_drc $::flow_out/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -droute_end_iter 64
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

check_antennas
check_placement -verbose
save_stage 6_eco
extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
puts [format "eco: routed, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
check_flow_rules 1 1
report_stage 6_eco
