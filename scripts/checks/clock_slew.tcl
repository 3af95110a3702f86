# Slew at every pin of the clock network against the SDC's clock-path limit, one mode at one corner
source [file join [file dirname [info script]] hierarchy.tcl]

# The limits are taken as the SDC sets them, whatever variables it uses.
set clock_limits {}
rename ::set_max_transition ::set_max_transition_as_read
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
        set objects [lrange [lsearch -inline -all -not -regexp $args {^-}] 1 end]
        set edge [expr {"-rise" in $args ? "rise" : ("-fall" in $args ? "fall" : "both")}]
        set names {}
        foreach object [concat {*}$objects] {
            if {[catch {get_property $object name} name]} { set name $object }
            lappend names $name
        }
        lappend ::clock_limits [list $value $edge $names]
    }
    uplevel 1 [list ::set_max_transition_as_read {*}$args]
}

run_check clock_slew_slack_ns {
    read_hierarchy
    set mode [input CHECK_MODE]
    set corner [input CHECK_CORNER]
    if {[llength $::clock_limits] == 0} {
        puts "RESULT $mode $corner none"
        exit 0
    }
    set design [current_design]

    set worst Inf
    set pins 0
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        incr pins
        set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            foreach limit $::clock_limits {
                lassign $limit value applies names
                if {$applies ni [list both $edge]} continue
                set covered [expr {$design in $names}]
                foreach clock $clocks { if {$clock in $names} { set covered 1 } }
                if {!$covered} continue
                set slack [expr {$value - $slew}]
                if {$slack < 0} {
                    incr over
                    if {$over <= 20} { puts [format "over: %s %s slew %.4f limit %s" [get_full_name $pin] $edge $slew $value] }
                }
                if {$slack < $worst} {
                    set worst $slack
                    set where [format "%s %s %.4f of %s" [get_full_name $pin] $edge $slew $value]
                }
            }
        }
    }
    if {$pins == 0} { error "no pin on a clock network" }
    if {$worst == Inf} { error "no clock-network pin is under a clock-path limit" }
    puts [format "RESULT %s %s %.4f %d %d %s" $mode $corner $worst $pins $over $where]
    exit 0
}
