# Share of decap in the standard-cell area of a level (fill excluded, decap included)
source [file join [file dirname [info script]] common.tcl]

run_check decap_share_pct {
    set block [read_layout]
    set minimum [input CHECK_MIN_PCT 5.0]
    set decap 0.0
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cell_kind $master]
        if {$kind ni {cell decap}} continue
        set area [master_area $master]
        set total [expr {$total + $area}]
        if {$kind eq "decap"} {
            set decap [expr {$decap + $area}]
            incr count
        }
    }
    if {$total == 0} { error "no standard cells" }
    set share [expr {100.0 * $decap / $total}]
    puts [format "%d decap cells %.1f um2 of %.1f um2 standard-cell area" $count $decap $total]
    summary decap_share_pct [format %.2f $share] [expr {$share >= $minimum ? "PASS" : "FAIL"}] "limit >= $minimum"
}
