# Spare-cell groups: their share of the instances and the farthest standard cell from a group
source [file join [file dirname [info script]] common.tcl]

# A spare is in use once a fix has joined it into the logic: a data input off its tie cell, or an
# output that drives a load. A spare flop's clock pin is on the tree from the start.
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
                    return 1
                }
            }
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1 &&
                  ![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

run_check spare_distance_um {
    set block [read_layout]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set pattern [input CHECK_SPARE_PATTERN "spare_*"]
    set low [input CHECK_MIN_PCT 0.75]
    set high [input CHECK_MAX_PCT 1.5]
    set reach [input CHECK_MAX_UM 150.0]
    set link [expr {[input CHECK_GROUP_UM 20.0] * $dbu}]

    set spares {}
    set spare_insts {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[cell_kind [$inst getMaster]] ne "cell"} continue
        if {[string match $pattern [$inst getName]]} {
            lappend spares [center $inst]
            lappend spare_insts $inst
        } else {
            lappend cells [center $inst]
        }
    }
    set total [expr {[llength $spares] + [llength $cells]}]
    if {$total == 0} { error "no standard cells" }
    if {[llength $spares] == 0} { summary spare_distance_um none FAIL "no instance matches $pattern" }
    set share [expr {100.0 * [llength $spares] / $total}]

    # groups: spares chained by centres closer than the link distance
    set count [llength $spares]
    for {set i 0} {$i < $count} {incr i} { set group($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spares $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $spares $j] xj yj
            if {hypot($xi - $xj, $yi - $yj) > $link} continue
            set a $group($i)
            set b $group($j)
            if {$a == $b} continue
            for {set k 0} {$k < $count} {incr k} {
                if {$group($k) == $b} { set group($k) $a }
            }
        }
    }
    array unset boxes
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spares $i] x y
        set g $group($i)
        if {![info exists boxes($g)]} {
            set boxes($g) [list $x $y $x $y]
        } else {
            lassign $boxes($g) x1 y1 x2 y2
            set boxes($g) [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
        }
    }
    set groups [array size boxes]

    # farthest cell from the nearest group, straight-line distance to the group's outline
    set farthest 0.0
    set where {}
    foreach cell $cells {
        lassign $cell x y
        set nearest Inf
        foreach g [array names boxes] {
            lassign $boxes($g) x1 y1 x2 y2
            set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
            set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set where [format "(%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    set farthest [expr {$farthest / $dbu}]
    set found [format "%d spare cells in %d groups, %.2f%% of %d instances; farthest cell %.1f um away at %s" \
        [llength $spares] $groups $share $total $farthest $where]
    puts $found
    set used [lsort [lmap inst $spare_insts { expr {[in_use $inst] ? [$inst getName] : [continue]} }]]
    if {[llength $used]} { puts "[llength $used] spare cells in use: [join $used {, }]" }

    # Each group with its outline and cells, south to north, for the hand-off
    if {[info exists ::env(CHECK_SPARE_REPORT)] && $::env(CHECK_SPARE_REPORT) ne ""} {
        set members {}
        for {set i 0} {$i < $count} {incr i} { dict lappend members $group($i) $i }
        set order [lsort -real -index 2 [lsort -real -index 1 [lmap g [array names boxes] {
            lassign $boxes($g) x1 y1 x2 y2
            list $g [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
        }]]]
        set out [open [input CHECK_SPARE_REPORT] w]
        puts $out $found
        if {[llength $used]} { puts $out "[llength $used] spare cells in use by a fix, marked below: [join $used {, }]" }
        puts $out "A group is the spare cells ($pattern) whose centres chain within [input CHECK_GROUP_UM 20.0] um. A distance runs from a"
        puts $out "standard cell's centre to the outline of the group nearest to it; coordinates are cell centres in um."
        set number 0
        foreach entry $order {
            lassign $entry g x y
            lassign $boxes($g) x1 y1 x2 y2
            puts $out ""
            puts $out [format "group %d at (%.2f, %.2f), spanning (%.2f, %.2f) to (%.2f, %.2f), %d cells" [incr number] \
                [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] \
                [expr {$y2 / $dbu}] [llength [dict get $members $g]]]
            set rows [lmap i [dict get $members $g] {
                set inst [lindex $spare_insts $i]
                lassign [lindex $spares $i] cx cy
                list [$inst getName] [[$inst getMaster] getName] [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
                    [expr {[in_use $inst] ? "  in use" : ""}]
            }]
            foreach row [lsort -index 0 $rows] {
                puts $out [format "  %-24s %-20s (%.2f, %.2f)%s" {*}$row]
            }
        }
        close $out
    }

    set ok [expr {$farthest <= $reach && $share >= $low && $share <= $high}]
    summary spare_distance_um [format %.1f $farthest] [expr {$ok ? "PASS" : "FAIL"}] \
        [format "limit <= %s; spares %.2f%% in %d groups, limit %s to %s%%%s" $reach $share $groups $low $high \
            [expr {[llength $used] ? "; [llength $used] in use" : ""}]]
}
