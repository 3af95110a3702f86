# Final netlists of the levels linked as one hierarchy, with each level's parasitics
source [file join [file dirname [info script]] common.tcl]

proc read_hierarchy {} {
    foreach liberty [input CHECK_LIBERTY] {
        if {![file readable $liberty]} { error "cannot read Liberty $liberty" }
        read_liberty $liberty
    }
    foreach netlist [input CHECK_NETLISTS] {
        if {![file readable $netlist]} { error "cannot read netlist $netlist" }
        read_verilog $netlist
    }
    if {![link_design [input CHECK_TOP]]} { error "cannot link [input CHECK_TOP]" }

    # Each entry is FILE for the top's own nets or INSTANCE=FILE for a partition.
    foreach entry [input CHECK_SPEFS] {
        set parts [split $entry =]
        set file [lindex $parts end]
        if {![file readable $file]} { error "cannot read parasitics $file" }
        if {[llength $parts] == 2} {
            read_spef -path [lindex $parts 0] $file
        } else {
            read_spef $file
        }
    }

    # Drivers of nets that nothing loads (dummy clock loads) need no parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
        error "cannot read the parasitic annotation report"
    }
    set missing 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found} $line]} {
            set section $line
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs] == 0} continue
        incr missing
        if {$missing <= 10} { puts "no parasitics: $name" }
    }
    puts "parasitics: $missing loaded drivers without parasitics"
    if {$missing > 0} { error "$missing loaded drivers lack parasitics" }

    set ::clock_tree_built 1
    foreach sdc [input CHECK_SDC] {
        if {![file readable $sdc]} { error "cannot read SDC $sdc" }
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}
