# A level's final netlist and parasitics at several corners in one timer session
source [file join [file dirname [info script]] .. checks common.tcl]

# The reference pin of a port budget is the register nearest the clock's mean arrival at every corner
# of the session, so the hand-off constraints and their check both time the slow and fast corners
# together. A session per corner would pick a register per corner.
proc read_final_layout {} {
    set corners [input HANDOFF_CORNERS]
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty [input HANDOFF_LIBERTY_$corner] {
            if {![file readable $liberty]} { error "cannot read Liberty $liberty" }
            read_liberty -corner $corner $liberty
        }
    }
    foreach netlist [input HANDOFF_NETLISTS] {
        if {![file readable $netlist]} { error "cannot read netlist $netlist" }
        read_verilog $netlist
    }
    if {![link_design [input HANDOFF_TOP]]} { error "cannot link [input HANDOFF_TOP]" }
    foreach corner $corners {
        read_spef -corner $corner [input_file HANDOFF_SPEF_$corner]
    }

    # Drivers of nets that nothing loads need no parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "cannot read the parasitic annotation report" }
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
    if {$missing > 0} { error "$missing loaded drivers lack parasitics" }

    # as sign-off times the final layout
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set ::clock_tree_built 1

    # The sign-off command's SDC writer leaves macros and partitions out of a clock's sinks only where it
    # reads the layout, in OpenROAD. Here their masters are named to it once it is sourced, so that the
    # mean arrival is the one that sign-off takes.
    set ::macro_masters [lsort -unique [lmap cell [get_cells -hierarchical *] {
        if {![get_property $cell is_macro] && ![get_property $cell is_memory]} continue
        get_property $cell ref_name
    }]]
    trace add execution source leave {apply {args {
        if {[namespace exists ::clock_arrival]} { proc ::clock_arrival::macros {} { return $::macro_masters } }
    }}}
    return $corners
}
