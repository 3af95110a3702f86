# Worst setup and hold slack of one mode at one corner, across the hierarchy
source [file join [file dirname [info script]] hierarchy.tcl]

run_check flat_slack_ns {
    read_hierarchy
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$setup >= 1e29 || $hold >= 1e29} { error "no constrained path" }
    # the timer answers in seconds
    set setup [expr {$setup * 1e9}]
    set hold [expr {$hold * 1e9}]
    puts [format "RESULT %s %s setup %.4f hold %.4f" [input CHECK_MODE] [input CHECK_CORNER] $setup $hold]
    if {$setup < 0} { report_checks -path_delay max -group_path_count 3 -format full_clock_expanded }
    if {$hold < 0} { report_checks -path_delay min -group_path_count 3 -format full_clock_expanded }
    exit 0
}
