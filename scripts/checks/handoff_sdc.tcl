# Worst slack, endpoints and the slack of each endpoint of one mode, at every corner of one session
source [file join [file dirname [info script]] .. handoff session.tcl]

run_check handoff_sdc_differences {
    set corners [read_final_layout]
    read_sdc [input_file CHECK_SDC]
    # Sign-off propagates every clock after the project's constraints. A hand-off SDC must do so itself.
    if {[input CHECK_PROPAGATE 0]} { set_propagated_clock [all_clocks] }

    set out [open [input CHECK_ENDPOINTS] w]
    foreach corner $corners {
        set figures {}
        foreach {delay kind} {max setup min hold} {
            set worst Inf
            set count 0
            set failing 0
            foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000000 -endpoint_path_count 1] {
                set slack [expr {[$end slack] * 1e9}]
                puts $out [format "%s %s %s %s %.6f" $corner $kind [get_full_name [[$end vertex] pin]] [string map {" " _} [$end check_role]] $slack]
                set worst [expr {min($worst, $slack)}]
                incr count
                if {$slack < 0} { incr failing }
            }
            if {!$count} { error "no $kind endpoint at $corner" }
            lappend figures $kind [format %.6f $worst] $count $failing
        }
        puts "RESULT $corner $figures"
    }
    close $out
    exit 0
}
