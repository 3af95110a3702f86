# rudp_top ECO on the routed database: the last timing and electrical repairs on extracted parasitics

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_top/setup.tcl

set ::clock_tree_built 1
load_top_stage 5_route {slow fast}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules

# violations
# The descriptor SRAMs ask 1 ns of hold on their data pins at the slow corner. Their clock pins
# came out later on the extracted tree than on its estimate, so hold there is missed only now.
# Macro pins are left out of the electrical count, since sign-off judges them by the macros' views.
# Sign-off extracts at the slow corner's largest RC, 12% over this extraction, so a pin within the
# repair margin of its slew or capacitance limit counts too: a 1.4 mm net read 283 fF here against
# 300 and 317 fF at sign-off.
proc eco_violations {} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports {test_mode scan_en}]
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 }
    with_output_to_variable fanout { report_check_types -max_fanout -violators }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set found {}
    set keep [expr {1.0 - $::eco_slew_margin / 100.0}]
    foreach line [concat [split $report "\n"] [split $fanout "\n"]] {
        if {![regexp {^(\S+)/\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)} $line -> name limit value verdict]} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        if {$verdict eq "VIOLATED" || ($limit > 0 && $value > $limit * $keep)} { lappend found "$name $value/$limit" }
    }
    return [concat $found [tie_chain_slews [expr {$::slew_limit * $keep}]]]
}

# A round's setup repair and rerouting can leave a net near its limit again, so a second round
# runs where the first leaves one.
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
    set electrical [eco_violations]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: round %d, worst setup %.3f ns, worst hold %.3f ns, %d pins over or within the margin of their limits%s" \
        $round $setup $hold [llength $electrical] [expr {[llength $electrical] ? " ([join [lrange $electrical 0 4] {, }])" : ""}]]
    if {$setup >= $::eco_setup_margin && $hold >= 0 && ![llength $electrical]} break

    # Fill cells come out and go back after routing; decap and spares stay where they are.
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }

    # Cells that were placed keep their places; only new and resized cells move.
    global_route -start_incremental
    set masters {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    # Sign-off extracts at the slow corner's largest RC, so slew and capacitance keep a margin here.
    # The test ports' case analysis is lifted as at placement, so their nets are repaired too.
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    # repair_design leaves some long two-pin nets within the margin (a buf_1 on 1.6 mm read 293 fF
    # against 300), so a small buffer or inverter that the round found there goes to size 4. The
    # list is the one read on the routed wires, since repair takes the wires of the nets it
    # changes, and the resize comes after timing repair, which would size it down again.
    set upsized 0
    foreach pin $electrical {
        set inst [$block findInst [lindex $pin 0]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[regexp {^(sg13g2_(?:buf|inv))_[12]$} [[$inst getMaster] getName] -> family]} {
            replace_cell [$inst getName] ${family}_4
            incr upsized
        }
    }
    puts "eco: round $round, $upsized small drivers within the margin to size 4"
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
        -top_routing_layer TopMetal1 -droute_end_iter 64
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
}

check_antennas
check_placement -verbose
save_stage 6_eco
extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
puts [format "eco: routed, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
check_flow_rules 1 1
report_stage 6_eco
