# Utilization of a routed level, macros and partitions taken out of the core
source [file join [file dirname [info script]] common.tcl]

run_check utilization_pct {
    set block [read_layout]
    set dbu [$block getDbUnitsPerMicron]
    set target [input CHECK_TARGET_PCT]
    set tolerance [input CHECK_TOLERANCE_PCT 1.0]

    # The core is the rows' outline, widened to every macro and partition, since a flow may leave
    # no rows beside macros that fill an edge of the core.
    set core [$block getCoreArea]
    set x1 [$core xMin]
    set y1 [$core yMin]
    set x2 [$core xMax]
    set y2 [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set core [odb::Rect]
    $core init $x1 $y1 $x2 $y2
    set core_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    if {$core_area <= 0} { error "empty core area" }

    # footprints, clipped to the core
    set footprint 0.0
    set cell_area 0.0
    set cells 0
    set blocks 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch [cell_kind $master] {
            block {
                set box [$inst getBBox]
                set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
                set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
                if {$dx > 0 && $dy > 0} { set footprint [expr {$footprint + double($dx) * $dy / $dbu / $dbu}] }
                incr blocks
            }
            cell {
                set cell_area [expr {$cell_area + [master_area $master]}]
                incr cells
            }
        }
    }
    if {$cells == 0} { error "no standard cells" }
    set free [expr {$core_area - $footprint}]
    set utilization [expr {100.0 * $cell_area / $free}]
    puts [format "core %.1f um2, %d macros and partitions %.1f um2, %d cells %.1f um2" \
        $core_area $blocks $footprint $cells $cell_area]

    set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
    summary utilization_pct [format %.2f $utilization] $verdict "target $target +/- $tolerance"
}
