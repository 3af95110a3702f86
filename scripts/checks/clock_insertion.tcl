# Clock insertion delay of each clock at one corner, across the hierarchy: the late rising arrival at
# every register and SRAM clock pin, in ns as the timer gives its properties, from the level's clock
# port, on the final netlists and their parasitics. The constraints set no source latency, so an
# arrival is the insertion delay itself.
source [file join [file dirname [info script]] hierarchy.tcl]

run_check clock_insertion_ns {
    read_hierarchy
    set corner [input CHECK_CORNER]
    set found 0
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        if {[llength [get_property $clock sources]] == 0} continue
        set registers {}
        set memories {}
        foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e20} continue
            set cell [get_cells -of_objects $pin]
            if {[string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects $cell] name]]} {
                lappend memories $arrival
            } else {
                lappend registers $arrival
            }
        }
        if {![llength $registers]} { error "clock $name reaches no register" }
        foreach {kind times} [list registers $registers memories $memories] {
            if {![llength $times]} continue
            set times [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "RESULT %s %s %s %d min %.3f mean %.3f max %.3f spread %.3f" $name $corner $kind \
                [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        }
        incr found
    }
    if {!$found} { error "no clock with a source" }
    puts "CHECK clock_insertion_ns $found PASS (clocks reported)"
    exit 0
}
