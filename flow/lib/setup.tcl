# Shared setup for every level: kit views, corners, parasitics estimates and threads

set ::kit $::env(PDK_ROOT)/ihp-sg13g2
set ::kit_cells $::kit/libs.ref/sg13g2_stdcell
set ::kit_srams $::kit/libs.ref/sg13g2_sram
set ::kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Liberty file names end in the corner's name, as the kit gives them.
set ::corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

set ::flow_out $::env(FLOW_OUT)
file mkdir $::flow_out $::flow_out/reports

set_thread_count $::env(FLOW_THREADS)

# Layout views are the flow platform's copies of the kit's LEF, which sign-off reads too; an SRAM
# that the platform lacks comes from the kit.
proc macro_lef {master} {
    set platform $::kit_platform/lef/$master.lef
    expr {[file exists $platform] ? $platform : "$::kit_srams/lef/$master.lef"}
}

proc read_physical {} {
    read_lef $::kit_platform/lef/sg13g2_tech.lef
    read_lef $::kit_platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters { read_lef [macro_lef $master] }
}

# Liberty comes from the flow platform where it has the file, as sign-off reads it, else from the
# kit. Each corner's cells come first, then its macro views. With one corner no scene is named,
# so that reports read as plain single-corner timing.
proc liberty_file {name} {
    set platform $::kit_platform/lib/$name.lib
    if {[file exists $platform]} { return $platform }
    if {[string match sg13g2_stdcell* $name]} { return $::kit_cells/lib/$name.lib }
    return $::kit_srams/lib/$name.lib
}

proc read_timing {corners} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        lassign [dict get $::corner_files $corner] cells macros
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option [liberty_file $cells]
        foreach master $::macro_masters {
            read_liberty {*}$option [liberty_file ${master}_$macros]
        }
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    source $::kit_platform/setRC.tcl
}

# tracks
# The kit's cells sit on a 0.48 um grid across and 0.42 um up, so every routing layer's tracks
# follow that grid instead of the layer's own pitch.
proc make_signal_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The one instance of a macro master
proc macro_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one instance of $master, found [llength $found]" }
    return [lindex $found 0]
}

# The edge that a port belongs on, from the level's pin_sides
proc pin_side {name} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $name]} { return $side }
    }
    error "port $name matches no pin side"
}
