# rudp_top placement: global placement with pins and scan chains, then repair and detailed placement

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/rudp_top/setup.tcl
source flow/rudp_top/scan.tcl

# spare cells
# The top's rows lie in the strip and the band only, so a grid over the core would put groups on
# the partitions. Points every 20 um along the rows are walked from the south instead, so that cells
# that the tree, repair and ECO add later are covered too. Each point that no group reaches yet
# starts one, at whichever of nine points around it, all within the reach of that point, reaches
# the most points still uncovered. Every row then lies within the reach of a group. The west rows
# are too narrow for the spare flop and have no other clock sink, so their groups are spaced along
# the column on their own and leave the flop out.
proc add_top_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::spare_reach * $dbu}]
    set step [expr {20 * $dbu}]
    set cells {}
    set west_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[string match WEST_ROW_* [$row getName]]} {
            incr west_rows
            continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend cells [list $x $y] }
        lappend cells [list [$box xMax] $y]
    }
    set open [lsort -integer -index 1 $cells]
    set groups {}
    while {[llength $open]} {
        lassign [lindex $open 0] x y
        set best {}
        set best_count -1
        foreach dx {-0.45 0.0 0.45} {
            foreach dy {0.0 0.45 0.85} {
                set gx [expr {$x + $dx * $reach}]
                set gy [expr {$y + $dy * $reach}]
                set count 0
                foreach cell $open {
                    if {hypot([lindex $cell 0] - $gx, [lindex $cell 1] - $gy) <= $reach} { incr count }
                }
                if {$count > $best_count} {
                    set best [list [expr {round($gx)}] [expr {round($gy)}]]
                    set best_count $count
                }
            }
        }
        lappend groups $best
        lassign $best gx gy
        set open [lmap cell $open {
            if {hypot([lindex $cell 0] - $gx, [lindex $cell 1] - $gy) <= $reach} continue
            set cell
        }]
    }

    # The port buffers and diodes fill the west rows beside each partition's link pins, so a group
    # placed there is legalized up to 200 um away. Each such zone gets a group just beyond either
    # end instead, and the rest of the column one every 196 um.
    set west_groups {}
    if {$west_rows} {
        set core [$block getCoreArea]
        set margin [expr {40 * $dbu}]
        set pins {}
        foreach bterm [$block getBTerms] {
            if {![string match $::link_pins [$bterm getName]]} continue
            foreach bpin [$bterm getBPins] { lappend pins [[$bpin getBBox] yMin] }
        }
        set zones {}
        foreach y [lsort -integer $pins] {
            if {[llength $zones] && $y - [lindex $zones end 1] < 2 * $margin} {
                lset zones end 1 $y
            } else {
                lappend zones [list $y $y]
            }
        }
        set fixed {}
        foreach zone $zones {
            lappend fixed [expr {[lindex $zone 0] - $margin}] [expr {[lindex $zone 1] + $margin}]
        }
        set west_step [expr {round(1.4 * $reach)}]
        set from [expr {[$core yMin] + round(0.7 * $reach)}]
        foreach stop [concat [lsort -integer $fixed] [list [expr {[$core yMax] + round(0.7 * $reach)}]]] {
            set gaps [expr {max(1, int(ceil(double($stop - $from) / $west_step)))}]
            for {set k 0} {$k < $gaps} {incr k} {
                set y [expr {$from + round($k * double($stop - $from) / $gaps)}]
                lappend west_groups [list [$core xMin] [expr {min(max($y, [$core yMin]), [$core yMax] - 20 * $dbu)}]]
            }
            set from $stop
        }
        puts "spares: [llength $zones] link pin zones in the west rows"
    }

    set clock_net [main_clock_net]
    set count 0
    set west_first [llength $groups]
    foreach group [concat $groups $west_groups] position [lsearch -all [concat $groups $west_groups] *] {
        lassign $group x y
        set name "spare_$position"
        set ties {}
        foreach tie {low_a low_b} {
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie_$tie]
            set net [odb::dbNet_create $block ${name}_$tie]
            [$inst findITerm L_LO] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            dict set ties $tie $net
            incr count
        }
        foreach {role master pins} $::spare_group {
            if {$role eq "flop" && $position >= $west_first} continue
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
            foreach {pin tie} $pins { [$inst findITerm $pin] connect [dict get $ties $tie] }
            if {$role eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
            } else {
                $inst setDoNotTouch 1
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
        }
        dict for {tie net} $ties { $net setDoNotTouch 1 }
        if {$position >= $west_first} { lock_west_group $name $y }
    }
    global_connect
    puts "spares: $count cells in [llength $groups] groups and [llength $west_groups] in the west rows, every row within $::spare_reach um of one"
}

# A west group goes on legal sites in the two west rows nearest its point and is locked there until
# the end of the stage. Left to the legalizer, the groups beside a link pin zone were pushed up to
# 121 um along the column by the cells that global placement leaves in the west rows.
proc lock_west_group {name y} {
    set block [ord::get_db_block]
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
        if {![string match WEST_ROW_* [$row getName]]} continue
        list $row [[$row getBBox] yMin]
    }]]
    set index 1
    for {set k 1} {$k < [llength $rows]} {incr k} {
        if {abs([lindex $rows $k 1] - $y) < abs([lindex $rows $index 1] - $y)} { set index $k }
    }
    set upper [lindex $rows $index 0]
    set lower [lindex $rows [expr {$index - 1}] 0]
    set x [[$upper getBBox] xMin]
    foreach role {inv tie_low_a tie_low_b nand nor} {
        set inst [$block findInst ${name}_$role]
        $inst setOrient [$upper getOrient]
        $inst setLocation $x [[$upper getBBox] yMin]
        $inst setPlacementStatus LOCKED
        incr x [[$inst getMaster] getWidth]
    }
    set inst [$block findInst ${name}_mux]
    $inst setOrient [$lower getOrient]
    $inst setLocation [[$lower getBBox] xMin] [[$lower getBBox] yMin]
    $inst setPlacementStatus LOCKED
}

if {$::env(FLOW_STAGE) eq "global"} {
    load_top_stage 1_floorplan slow

    # A first placement without the pins' pull orders the scan chains; the second sees them.
    global_placement -skip_io -density $::place_density
    stitch_top_chains

    global_placement -timing_driven -routability_driven -density $::place_density
    estimate_parasitics -placement
    check_flow_rules
    report_stage 2_global_place
    save_stage 2_global_place
} else {
    load_top_stage 2_global_place slow
    add_top_spares
    estimate_parasitics -placement

    # Every switching port gets its own buffer, which later repairs must neither remove nor resize
    # away, so each is held with dont_touch. buffer_ports passes over inputs under case analysis,
    # and mbist_en switches in the mbist mode, so the test ports' case analysis is lifted here too.
    unset_case_analysis [get_ports {test_mode scan_en mbist_en}]
    buffer_ports
    set port_buffers 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![string match *buf* [[$inst getMaster] getName]]} continue
            if {[llength [$net getITerms]] == 1} {
                $inst setDoNotTouch 1
                incr port_buffers
            }
        }
    }
    puts "place: $port_buffers port buffers held"
    set_case_analysis 0 [get_ports mbist_en]

    # The scan enable, the resets and every other high-fanout net get their buffer trees here. The
    # test ports are constant in every functional mode, so their case analysis is lifted while
    # repair runs, or their nets would keep the fanout and slew that synthesis left.
    repair_design
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    estimate_parasitics -placement
    check_flow_rules
    report_stage 3_place
    save_stage 3_place
}
