# Spare-cell groups for metal-only fixes, added after global placement

# One group: a flop, the common gates and a mux, each input on one of two tie cells so that no tie
# drives more than the fanout limit of 8. Cells and nets never share a name, which the netlist
# writer would emit as a wire and a cell of one name.
set ::spare_group {
    flop sg13g2_dfrbpq_1 {D low_a RESET_B low_a}
    nand sg13g2_nand2_1  {A low_a B low_a}
    nor  sg13g2_nor2_1   {A low_a B low_a}
    inv  sg13g2_inv_1    {A low_a}
    mux  sg13g2_mux2_1   {A0 low_b A1 low_b S low_b}
}

# Macro outlines with their halos, in database units
proc blocked_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $::macro_halo_x * $dbu}] [expr {[$box yMin] - $::macro_halo_y * $dbu}] \
            [expr {[$box xMax] + $::macro_halo_x * $dbu}] [expr {[$box yMax] + $::macro_halo_y * $dbu}]]
    }
    return $boxes
}

# A point inside a macro's halo moves straight up or down to the nearer free edge that stays in the core.
proc free_point {x y core boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        set down [expr {$y1 - $y}]
        set up [expr {$y2 - $y}]
        set down_ok [expr {$y1 > [$core yMin]}]
        set up_ok [expr {$y2 < [$core yMax]}]
        if {$down_ok && (!$up_ok || -$down < $up)} {
            set y $y1
        } else {
            set y $y2
        }
    }
    list [expr {int($x)}] [expr {int($y)}]
}

# Groups sit on a grid of columns and rows over the core, pitched so that no point of the core is
# farther than the reach from a group, then move off the macros. The flop joins the clock net with
# the most register loads, so it is a sink of the tree like its neighbours.
proc add_spare_groups {columns rows clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set boxes [blocked_boxes]
    set width [expr {[$core dx] / double($columns)}]
    set height [expr {[$core dy] / double($rows)}]
    set count 0

    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int([$core xMin] + ($column + 0.5) * $width)}]
            set y [expr {int([$core yMin] + ($row + 0.5) * $height)}]
            lassign [free_point $x $y $core $boxes] x y
            set group "spare_${row}_${column}"

            set ties {}
            foreach tie {low_a low_b} {
                set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${group}_tie_$tie]
                set net [odb::dbNet_create $block ${group}_$tie]
                [$inst findITerm L_LO] connect $net
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
                dict set ties $tie $net
                incr count
            }

            foreach {role master pins} $::spare_group {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$role]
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
        }
    }
    global_connect
    puts "spares: $count cells in [expr {$columns * $rows}] groups"
}

# The net that drives the most register clock pins
proc main_clock_net {} {
    set best ""
    set most 0
    foreach net [[ord::get_db_block] getNets] {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} { incr sinks }
        }
        if {$sinks > $most} {
            set most $sinks
            set best $net
        }
    }
    return $best
}
