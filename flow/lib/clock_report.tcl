# Clock insertion delay and skew of a saved stage at one corner: register clock pins and macro
# clock pins, from the propagated tree

source flow/lib/setup.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
read_timing $corner
read_db $::flow_out/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage in {4_cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
}

# Arrivals are the late rising edge at each pin, derates included.
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [get_full_name $pin] $arrival]
    } else {
        lappend registers [list [get_full_name $pin] $arrival]
    }
}
if {![llength $registers]} { error "no register clock pins" }

set times [lsort -real [lmap item $registers { lindex $item 1 }]]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [lindex $times 0]
set latest [lindex $times end]
set out [open $::flow_out/reports/$stage.clock_$corner.rpt w]
foreach channel [list stdout $out] {
    puts $channel [format "clock %s %s: %d register pins, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $stage $corner [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
    foreach item [lsort -index 0 $macros] {
        lassign $item name arrival
        puts $channel [format "clock %s %s: macro %s at %.3f ns, %+.3f ns from the register mean" \
            $stage $corner $name $arrival [expr {$arrival - $mean}]]
    }
}
close $out
