# Width of the plain channels between partitions of a routed top
source [file join [file dirname [info script]] common.tcl]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}

run_check max_channel_um {
    set block [read_layout]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set partition [input CHECK_PARTITION]
    set limit [input CHECK_MAX_UM 30.0]
    set core [$block getCoreArea]

    set partitions {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$master getName] eq $partition} {
            lappend partitions [list [$inst getName] $rect]
        } else {
            lappend macros $rect
        }
    }
    if {[llength $partitions] < 2} { error "[llength $partitions] instances of $partition, need two or more" }

    # A channel lies between two partitions that face each other with nothing between them. It is
    # plain when the whole band across the core at that gap holds no macro; the centre band, with
    # its macros, is not a channel.
    set widest -1.0
    set channels 0
    foreach a $partitions {
        foreach b $partitions {
            lassign $a name_a box_a
            lassign $b name_b box_b
            if {[string compare $name_a $name_b] >= 0} continue
            lassign $box_a ax1 ay1 ax2 ay2
            lassign $box_b bx1 by1 bx2 by2
            set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
            if {$overlap_x > 0 && $overlap_y <= 0} {
                set low [expr {min($ay2, $by2)}]
                set high [expr {max($ay1, $by1)}]
                set between [list [expr {max($ax1, $bx1)}] $low [expr {min($ax2, $bx2)}] $high]
                set band [list [$core xMin] $low [$core xMax] $high]
            } elseif {$overlap_y > 0 && $overlap_x <= 0} {
                set low [expr {min($ax2, $bx2)}]
                set high [expr {max($ax1, $bx1)}]
                set between [list $low [expr {max($ay1, $by1)}] $high [expr {min($ay2, $by2)}]]
                set band [list $low [$core yMin] $high [$core yMax]]
            } else {
                continue
            }
            set blocked 0
            foreach c $partitions {
                if {[lindex $c 0] in [list $name_a $name_b]} continue
                if {[overlaps [lindex $c 1] $between]} { set blocked 1 }
            }
            if {$blocked} continue
            set plain 1
            foreach macro $macros {
                if {[overlaps $macro $band]} { set plain 0 }
            }
            set width [expr {($high - $low) / $dbu}]
            puts [format "channel %s %s: %.2f um, %s" $name_a $name_b $width [expr {$plain ? "plain" : "holds macros"}]]
            if {$plain} {
                incr channels
                set widest [expr {max($widest, $width)}]
            }
        }
    }
    if {$channels == 0} {
        summary max_channel_um none PASS "limit <= $limit, no plain channel between [llength $partitions] partitions"
    }
    summary max_channel_um [format %.2f $widest] [expr {$widest <= $limit ? "PASS" : "FAIL"}] "limit <= $limit, $channels plain channels"
}
