# Supply wires and vias of a layout, one line each, for the current density check
source [file join [file dirname [info script]] common.tcl]

run_check supply_shapes {
    set block [read_layout]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set out [open [input CHECK_SHAPES_OUT] w]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set rect [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
                if {[$box isVia]} {
                    set cuts {}
                    set layers {}
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {$via eq "NULL"} { error "via without a definition on [$net getName]" }
                    lassign [$box getViaXY] x y
                    foreach shape [$via getBoxes] {
                        set layer [$shape getTechLayer]
                        if {[$layer getType] eq "CUT"} {
                            dict incr cuts [$layer getName]
                        } else {
                            lappend layers [$layer getName]
                            # the via's own metal, where the grid's current also runs
                            puts $out [format "wire %s %s %.4f %.4f %.4f %.4f" [$net getName] [$layer getName] \
                                [expr {($x + [$shape xMin]) / $dbu}] [expr {($y + [$shape yMin]) / $dbu}] \
                                [expr {($x + [$shape xMax]) / $dbu}] [expr {($y + [$shape yMax]) / $dbu}]]
                        }
                    }
                    dict for {cut number} $cuts {
                        puts $out "via [$net getName] $cut $rect $number [lsort -unique $layers]"
                    }
                } else {
                    puts $out "wire [$net getName] [[$box getTechLayer] getName] $rect"
                }
                incr count
            }
        }
    }
    close $out
    if {$count == 0} { error "no supply wires" }
    puts "CHECK supply_shapes $count PASS (shapes written)"
    exit 0
}
