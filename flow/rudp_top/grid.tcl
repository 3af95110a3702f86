# rudp_top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition straps
# The partitions' TopMetal1 straps are the column's north-south feeders. Their places are read from
# the abstract and continue them with the top's own TopMetal1 at the same x, across the channels,
# the band and the margins, so that the column has unbroken straps from edge to edge.
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set strap_x {}
foreach net {VDD VSS} {
    set lefts {}
    foreach mpin [[$part_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box dy] < [$part_master getHeight] / 2} continue
            lappend lefts [$box xMin]
            set strap_width [expr {([$box xMax] - [$box xMin]) / double($grid_dbu)}]
        }
    }
    dict set strap_x $net [lsort -integer -unique $lefts]
}
set part_x [expr {[lindex [[lindex $partitions 0] getLocation] 0] / double($grid_dbu)}]
set vdd_x [dict get $strap_x VDD]
set vss_x [dict get $strap_x VSS]
set strap_pitch [expr {([lindex $vdd_x 1] - [lindex $vdd_x 0]) / double($grid_dbu)}]
foreach lefts [list $vdd_x $vss_x] {
    for {set k 1} {$k < [llength $lefts]} {incr k} {
        if {abs(([lindex $lefts $k] - [lindex $lefts [expr {$k - 1}]]) / double($grid_dbu) - $strap_pitch) > 0.01} {
            error "partition straps are not evenly spaced"
        }
    }
}

# The top's straps start with whichever rail comes first in the partition.
if {[lindex $vdd_x 0] < [lindex $vss_x 0]} {
    set first_rail POWER
    set first_x [lindex $vdd_x 0]
    set second_x [lindex $vss_x 0]
} else {
    set first_rail GROUND
    set first_x [lindex $vss_x 0]
    set second_x [lindex $vdd_x 0]
}
set strap_spacing [expr {($second_x - $first_x) / double($grid_dbu) - $strap_width}]

# pdngen counts a strap's offset to its centre line, from the core's edge.
set strap_offset [expr {fmod($first_x / double($grid_dbu) + $part_x - $core_left + $strap_width / 2, $strap_pitch)}]
puts [format "grid: partition TopMetal1 straps %.2f um wide, pitch %.2f um, VDD first at %.2f um, VSS first at %.2f um" \
    $strap_width $strap_pitch [expr {[lindex $vdd_x 0] / double($grid_dbu)}] [expr {[lindex $vss_x 0] / double($grid_dbu)}]]

# core grid
# TopMetal2 runs east-west over everything in VDD and VSS pairs of the width, spacing and pitch
# that setup.tcl gives (14 um lines 5 um apart on a 42 um pitch), which keeps the 5 um that the kit
# asks between wide TopMetal2 lines running side by side.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with $first_rail -extend_to_boundary

# The west rows lie outside the partitions' strap pitch and get a narrow pair of their own, centred
# on the rows, since pdngen keeps core straps out of the partitions' halo. A pair is one command:
# pdngen drops a second single-net command of the same layer and width.
add_pdn_stripe -grid core -layer TopMetal1 -width $::west_strap_width -spacing $::west_strap_spacing \
    -pitch $strap_pitch -offset [expr {$::west_rows / 2 - $::west_strap_spacing / 2 - $::west_strap_width / 2}] \
    -starts_with POWER -number_of_straps 1

# strip straps
# On the partitions' pitch the strip gets one VDD strap and one or two VSS straps, and its cells
# then reach VDD over up to 90 um of Metal1 rails, which held the top's IR drop over its share. A
# VDD strap at the strip's west side, and one at its east end beside a VSS strap, bring every strip
# cell within about 45 um of both rails. Where the pitch already puts a VSS strap at the east end,
# the two VDD straps are one command; otherwise the east VDD and VSS are a pair. They feed the rails
# from the TopMetal2 lines above, so they are narrow, to leave the strip's TopMetal1 tracks to its
# nets. pdngen drops a second single-net command of the same layer and width, and wants a set's
# whole width between its first centre line and the core's east edge.
proc pitch_centres {first} {
    upvar part_x part_x grid_dbu grid_dbu strap_width strap_width strap_pitch strap_pitch core_right core_right
    set centres {}
    for {set centre [expr {$part_x + $first / double($grid_dbu) + $strap_width / 2}]} \
        {$centre + $strap_width / 2 <= $core_right} {set centre [expr {$centre + $strap_pitch}]} {
        lappend centres $centre
    }
    return $centres
}
set strip_left [expr {$part_x + $part_width}]
set west_vdd [expr {$strip_left + $::strip_strap_inset}]
set east_vss [lindex [pitch_centres [lindex $vss_x 0]] end]
set east_reach [expr {2 * $::strip_strap_width + $::strip_strap_spacing + $::strip_east_margin}]
if {$core_right - $east_vss < $east_reach} {
    set east_vdd [expr {$east_vss - $strap_width / 2 - $::strip_strap_spacing - $::strip_strap_width / 2 - $::strip_east_margin}]
    set new_straps [list $west_vdd $east_vdd]
} else {
    set east_vdd [expr {$core_right - $east_reach}]
    set new_straps [list $west_vdd $east_vdd [expr {$east_vdd + $::strip_strap_width + $::strip_strap_spacing}]]
}
foreach centre $new_straps {
    foreach first [list [lindex $vdd_x 0] [lindex $vss_x 0]] {
        foreach pitch_centre [pitch_centres $first] {
            if {abs($pitch_centre - $centre) < ($strap_width + $::strip_strap_width) / 2 + $::strip_strap_spacing - 0.01} {
                error [format "strip strap at %.2f um is too close to the pitch's strap at %.2f um" $centre $pitch_centre]
            }
        }
    }
}
if {[llength $new_straps] == 2} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $::strip_strap_width -pitch [expr {$east_vdd - $west_vdd}] \
        -offset [expr {$west_vdd - $core_left}] -nets VDD -number_of_straps 2
} else {
    add_pdn_stripe -grid core -layer TopMetal1 -width $::strip_strap_width -pitch $strap_pitch \
        -offset [expr {$west_vdd - $core_left}] -nets VDD -number_of_straps 1
    add_pdn_stripe -grid core -layer TopMetal1 -width $::strip_strap_width -spacing $::strip_strap_spacing \
        -pitch $strap_pitch -offset [expr {$east_vdd - $core_left}] -starts_with POWER -number_of_straps 1
}
puts [format "grid: strip straps at %s um" [join [lmap centre $new_straps { format %.2f $centre }] ", "]]

add_pdn_stripe -grid core -layer TopMetal2 -width $::tm2_width -spacing $::tm2_spacing -pitch $::tm2_pitch \
    -offset $::tm2_offset
# The rails reach TopMetal1 through stacks of one via column only. Each stack closes the vertical
# tracks of Metal2 to Metal5 along its strap, and in the strip those tracks carry the partitions' nets.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# A partition's supply pins are its TopMetal1 straps, joined from TopMetal2 where they cross.
define_pdn_grid -name partition -macro -cells $::partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 along the pin edge. Metal5 straps over
# each macro cross them and join the TopMetal1 straps above. On the west side the halo ends at the
# west rows beside the west descriptor copy.
define_pdn_grid -name sram -macro -cells $::macro_masters -voltage_domains CORE \
    -halo [list [expr {$::west_gap - $::descriptor_gap}] $::macro_halo_y $::macro_halo_x $::macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# column straps
# pdngen keeps the top's TopMetal1 clear of the partitions' own straps. Each strap is joined to the
# next with TopMetal1 of its width across the channels, the band and the margins, overlapping the
# partition's strap by 1 um, and drop a via wherever TopMetal2 of the same net crosses a join.
proc supply_wire {net} {
    set found [lindex [$net getSWires] 0]
    if {$found eq ""} { set found [odb::dbSWire_create $net ROUTED] }
    return $found
}

proc via_between {bottom top width height} {
    foreach via [[ord::get_db_block] getVias] {
        set box [$via getBBox]
        if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top &&
            [$box getDX] == $width && [$box getDY] == $height} { return $via }
    }
    error "no $bottom to $top via of [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um in the grid"
}

# A stack from a Metal1 rail to TopMetal1 of the given width, as pdngen draws it under its own
# straps: one cut a layer, the TopMetal1 landing as wide as the strap.
proc rail_stack {width} {
    set stack {}
    foreach {bottom top} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 TopMetal1} {
        set found ""
        foreach via [[ord::get_db_block] getVias] {
            if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top &&
                [string match "via*_${width}_440_1_1_*" [$via getName]]} { set found $via }
        }
        if {$found eq ""} { error "no one-cut $bottom to $top via under a strap [expr {$width / 1000.0}] um wide in the grid" }
        lappend stack $found
    }
    return $stack
}

# Each Metal1 rail of a net that crosses x inside y0 to y1 gets a stack at x. One cut leaves too
# little Metal2 to Metal4 for the minimum area, so each gets the patch that pdngen draws under its
# own straps (0.2 x 0.72 um, along the layer's direction).
proc rail_stacks {net wire stack x y0 y1} {
    set tech [ord::get_db_tech]
    set patches {}
    foreach {layer dx dy} {Metal2 100 360 Metal3 360 100 Metal4 100 360} { lappend patches [$tech findLayer $layer] $dx $dy }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1" || [$box getWireShapeType] ne "FOLLOWPIN"} continue
            set yc [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$yc <= $y0 || $yc >= $y1 || [$box xMin] > $x || [$box xMax] < $x} continue
            foreach via $stack { odb::dbSBox_create $wire $via $x $yc STRIPE }
            foreach {layer dx dy} $patches {
                odb::dbSBox_create $wire $layer [expr {$x - $dx}] [expr {$yc - $dy}] [expr {$x + $dx}] [expr {$yc + $dy}] DRCFILL
            }
            incr count
        }
    }
    return $count
}

set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set die [$grid_block getDieArea]
set overlap [expr {round(1.0 * $grid_dbu)}]
set width_dbu [expr {round($strap_width * $grid_dbu)}]
set tm2_dbu [expr {round($::tm2_width * $grid_dbu)}]
set cross_via [via_between TopMetal1 TopMetal2 $width_dbu $tm2_dbu]
set join_stack [rail_stack $width_dbu]

set edges [list [$die yMin]]
foreach inst [lreverse $partitions] {
    set box [$inst getBBox]
    lappend edges [expr {[$box yMin] + $overlap}] [expr {[$box yMax] - $overlap}]
}
lappend edges [$die yMax]
set part_left [lindex [[lindex $partitions 0] getLocation] 0]
set joins 0
set join_vias 0
set join_stacks 0
foreach name {VDD VSS} {
    set net [$grid_block findNet $name]
    set wire [supply_wire $net]
    set crossings {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} { lappend vias [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
            } elseif {[$box getTechLayer] eq $tm2} {
                lappend crossings [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    foreach left [dict get $strap_x $name] {
        set x0 [expr {$part_left + $left}]
        set x1 [expr {$x0 + $width_dbu}]
        set xc [expr {($x0 + $x1) / 2}]
        foreach {y0 y1} $edges {
            odb::dbSBox_create $wire $tm1 $x0 $y0 $x1 $y1 STRIPE
            incr joins
            incr join_stacks [rail_stacks $net $wire $join_stack $xc $y0 $y1]
            foreach crossing $crossings {
                lassign $crossing cx0 cx1 cy0 cy1
                if {$cx0 > $x0 || $cx1 < $x1 || $cy0 < $y0 || $cy1 > $y1 || $cy1 - $cy0 != $tm2_dbu} continue
                set yc [expr {($cy0 + $cy1) / 2}]
                set taken 0
                foreach via $vias {
                    lassign $via vx0 vx1 vy0 vy1
                    if {$vx0 < $xc && $xc < $vx1 && $vy0 < $yc && $yc < $vy1} { set taken 1 }
                }
                if {$taken} continue
                odb::dbSBox_create $wire $cross_via $xc $yc STRIPE
                incr join_vias
            }
        }
    }
}
puts "grid: $joins TopMetal1 joins between partition straps, $join_vias vias to TopMetal2 and $join_stacks rail stacks on them"

# middle strip strap
# Each rail reaches a strap through one via column, about 84 ohm, and the strip's rows reach VSS
# only at the pitch's strap and at the east end, 119 um apart. At full load that left strip cells
# 0.75% above VSS. A VSS strap midway between the pitch's VSS and VDD straps in the strip gives each
# row a third stack. pdngen drops a second single-net strap of this width, so it is drawn here,
# with its rail stacks and its vias to the TopMetal2 lines that cross it.
set vdd_east [lindex [pitch_centres [lindex $vdd_x 0]] end]
set middle_vss [expr {($east_vss + $vdd_east) / 2}]
set middle_clear [expr {($strap_width + $::strip_strap_width) / 2 + $::strip_strap_spacing}]
if {$middle_vss < $strip_left || abs($middle_vss - $east_vss) < $middle_clear || abs($vdd_east - $middle_vss) < $middle_clear} {
    error [format "no room for a VSS strap between the strip's pitch straps at %.2f and %.2f um" $east_vss $vdd_east]
}
set middle_net [$grid_block findNet VSS]
set middle_wire [supply_wire $middle_net]
set middle_half [expr {round($::strip_strap_width * $grid_dbu / 2)}]
set middle_x [expr {round($middle_vss * $grid_dbu)}]
set core_box [$grid_block getCoreArea]
odb::dbSBox_create $middle_wire $tm1 [expr {$middle_x - $middle_half}] [$core_box yMin] [expr {$middle_x + $middle_half}] [$core_box yMax] STRIPE
set middle_stacks [rail_stacks $middle_net $middle_wire [rail_stack [expr {2 * $middle_half}]] $middle_x [$core_box yMin] [$core_box yMax]]
set middle_cross [via_between TopMetal1 TopMetal2 [expr {2 * $middle_half}] $tm2_dbu]
set middle_vias 0
foreach swire [$middle_net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box yMax] - [$box yMin] != $tm2_dbu} continue
        if {[$box xMin] > $middle_x - $middle_half || [$box xMax] < $middle_x + $middle_half} continue
        odb::dbSBox_create $middle_wire $middle_cross $middle_x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        incr middle_vias
    }
}
puts [format "grid: middle strip VSS strap at %.2f um, %d rail stacks, %d vias to TopMetal2" $middle_vss $middle_stacks $middle_vias]

# supply taps
# The chip grid lands on the TopMetal2 taps that the specification's limits lock, three a rail on
# the north edge and two on the south edge, at the ends of column straps. Each is read from the
# limits file, drawn as a TopMetal2 pin of its own net over the end of the column strap under it,
# and joined to that strap by a via. A tap that finds no strap of its net under it, or whose point
# then lies on TopMetal2 of the other rail or on none of its own, stops the flow.
proc locked_taps {path} {
    set taps {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list]} continue
        foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
            lappend taps [list $net $layer $x $y]
        }
    }
    close $file
    if {![llength $taps]} { error "no supply taps in $path" }
    return $taps
}

set tap_height [expr {round($::tap_height * $grid_dbu)}]
set tap_via [via_between TopMetal1 TopMetal2 $width_dbu $tap_height]
set taps {}
foreach tap [locked_taps $::tap_limits] {
    lassign $tap name layer x y
    if {$layer ne "TopMetal2"} { error "locked $name tap at $x $y um is on $layer, not TopMetal2" }
    set net [$grid_block findNet $name]
    if {$net eq "NULL"} { error "locked tap of an unknown net $name" }
    set wire [supply_wire $net]
    set xc [expr {round($x * $grid_dbu)}]
    set yc [expr {round($y * $grid_dbu)}]
    set best {}
    foreach left [dict get $strap_x $name] {
        set x0 [expr {$part_left + $left}]
        if {$x0 <= $xc && $xc <= $x0 + $width_dbu} { set best $x0 }
    }
    if {$best eq "" || abs($best + $width_dbu / 2 - $xc) > 5} {
        error [format "locked %s tap at %.3f %.3f um lands on the centre of no column strap of %s" $name $x $y $name]
    }
    set x0 [expr {$best - round($::tap_overhang * $grid_dbu)}]
    set x1 [expr {$best + $width_dbu + round($::tap_overhang * $grid_dbu)}]
    if {$yc > ([$die yMin] + [$die yMax]) / 2} {
        set edge north
        set y0 [expr {[$die yMax] - $tap_height}]
        set y1 [$die yMax]
    } else {
        set edge south
        set y0 [$die yMin]
        set y1 [expr {[$die yMin] + $tap_height}]
    }
    if {abs(($y0 + $y1) / 2 - $yc) > 5} {
        error [format "locked %s tap at %.3f %.3f um is not at the middle of a tap on the %s edge" $name $x $y $edge]
    }
    odb::dbSBox_create $wire $tm2 $x0 $y0 $x1 $y1 STRIPE
    odb::dbSBox_create $wire $tap_via [expr {$best + $width_dbu / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    set bterm [$grid_block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tm2 $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    lappend taps [list $name $edge $x $y]
}

# Each locked point must lie on TopMetal2 of its own net and on none of the other's.
proc tm2_nets_at {x y} {
    set found {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { lappend found $name }
            }
        }
    }
    return [lsort -unique $found]
}
foreach tap $taps {
    lassign $tap name edge x y
    set nets [tm2_nets_at [expr {round($x * $grid_dbu)}] [expr {round($y * $grid_dbu)}]]
    if {$nets ne $name} {
        error [format "locked %s tap at %.3f %.3f um lies on TopMetal2 of {%s}, not on a strap of %s alone" $name $x $y $nets $name]
    }
}

set out [open $::flow_out/taps.txt w]
foreach tap $taps {
    puts $out [format "%s %s %.3f %.3f" {*}$tap]
    puts [format "grid: %s tap on the %s edge at %.3f %.3f um" {*}$tap]
}
close $out
