# Floorplan and scan check of a placed level: utilization, keep-outs, pin sides, macro orientation,
# scan chains and routing layers

set level $::env(FLOW_LEVEL)
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/$level/setup.tcl

set stage $::env(FLOW_CHECK_STAGE)
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$::flow_out/$stage.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} { expr {$value / $::dbu} }

# utilization
# Cells other than fill and decap over the core less every macro's footprint. The target holds for
# the routed layout. At the floorplan the figure is projected with the growth that the outline was
# sized for; between placement and routing it may only not be over the target yet.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set measured [expr {$cell_area / ($core_area - $macro_area)}]
set target $::target_utilization
if {$stage eq "1_floorplan"} {
    set judged [expr {$measured * $::area_growth}]
    set low [expr {$target - 0.01}]
    set how projected
} elseif {$stage in {2_global_place 3_place 4_cts}} {
    set judged $measured
    set low 0.0
    set how "before routing"
} else {
    set judged $measured
    set low [expr {$target - 0.01}]
    set how final
}
puts [format "check utilization: measured %.2f%%, judged %.2f%% (%s), target %.0f%%" \
    [expr {100 * $measured}] [expr {100 * $judged}] $how [expr {100 * $target}]]
if {$judged > $target + 0.01 || $judged < $low} {
    fail [format "utilization %.2f%% (%s) is not within one point of %.0f%%" [expr {100 * $judged}] $how [expr {100 * $target}]]
}

# macros
# Each macro master has its corner and orientation; no cell lies inside a macro's halo.
foreach {master place} $::macro_places {
    lassign $place vertical horizontal orient
    set inst [macro_of $master]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { fail "[$inst getName] ($master) is [$inst getOrient], not $orient" }
    set at_north [expr {abs([$box yMax] - [$core yMax]) < 1000}]
    set at_south [expr {abs([$box yMin] - [$core yMin]) < 1000}]
    set at_west [expr {abs([$box xMin] - [$core xMin]) < 1000}]
    set at_east [expr {abs([$box xMax] - [$core xMax]) < 1000}]
    if {![set at_$vertical] || ![set at_$horizontal]} { fail "[$inst getName] ($master) is not in the $vertical-$horizontal corner" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
    puts "check macro [$inst getName]: $master [$inst getOrient] [format "(%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]]]"
}
set halo_x [expr {round($::macro_halo_x * $dbu) - 10}]
set halo_y [expr {round($::macro_halo_y * $dbu) - 10}]
# Global placement leaves cells off their rows, so the halos are judged from detailed placement on.
set intruders 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || $stage eq "2_global_place"} continue
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            if {[incr intruders] <= 5} { fail "[$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
puts "check keep-outs: $intruders cells inside macro halos"
if {$intruders > 5} { fail "$intruders cells inside macro halos in all" }

# pins
# Each signal port on the edge that the level gives it, on the pin layer.
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $::pin_layer} { fail "port $name is on $layer, not $::pin_layer" }
            set edge [dict get {west {xMin xMin} east {xMax xMax} south {yMin yMin} north {yMax yMax}} $side]
            if {[$box [lindex $edge 0]] != [$die [lindex $edge 1]]} { fail "port $name is not on the $side edge" }
        }
    }
    dict incr sides $side
}
puts "check pins: [join [lmap {side count} $sides { list $count $side }] {, }]"

# supply pins
# Straps over the full height on the level's supply pin layer, with the least width on each rail.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { fail "no $net port"; continue }
    set spans {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $::supply_pin_layer} continue
            dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        }
    }
    set width 0.0
    dict for {span pieces} $spans {
        set reach [$die yMin]
        foreach piece [lsort -integer -index 0 $pieces] {
            if {[lindex $piece 0] > $reach} break
            set reach [expr {max($reach, [lindex $piece 1])}]
        }
        if {$reach < [$die yMax]} { fail "$net strap at x [um [lindex $span 0]] does not span the height" }
        set width [expr {$width + [um [expr {[lindex $span 1] - [lindex $span 0]}]]}]
    }
    puts [format "check grid: %s has %d %s straps, %.1f um across" $net [dict size $spans] $::supply_pin_layer $width]
    if {$width < $::supply_pin_width} { fail "$net has only $width um of $::supply_pin_layer straps" }
}

# routing layers
# Signals stay at or below the level's top signal layer; the supplies' straps use Metal1, Metal5 and the supply pin layer.
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set limit [lsearch $order $::max_signal_layer]
set top_signal [lindex [split $::signal_layers -] end]
set top_clock [lindex [split $::clock_layers -] end]
foreach layer [list $top_signal $top_clock $::pin_layer] {
    if {[lsearch $order $layer] < 0 || [lsearch $order $layer] > $limit} {
        fail "layer setting $layer is above $::max_signal_layer"
    }
}
foreach swire_net {VDD VSS} {
    set net [$block findNet $swire_net]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni [list Metal1 Metal5 $::supply_pin_layer]} { fail "$swire_net has a strap on $layer" }
        }
    }
}
puts "check layers: signals up to $top_signal, clock up to $top_clock, pins on $::pin_layer"

# scan chains
# Each chain runs from scan_in[k] to scan_out[k] through buffers and inverters only; every scan flop is in one
# chain, none holds over 1,000 flops, and none ends on a flop that only feeds another flop's D.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend found $inst; continue }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set flops [scan_flops]
set chained {}
set ends {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} { fail "scan_in\[$chain\] is not connected"; continue }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
        set loads [chain_loads $net]
        set next [lsearch -all -inline -not -glob $loads scan_out*]
        set outs {}
        foreach load $loads { if {[string match *dbBTerm* $load]} { lappend outs $load } }
        set insts [lmap load $loads { expr {[string match *dbInst* $load] ? $load : [continue]} }]
        if {[llength $insts] > 1} { fail "chain $chain branches after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
        if {[llength $insts] == 0} {
            if {[llength $outs] != 1 || [$outs getName] ne "scan_out\[$chain\]"} { fail "chain $chain does not end on scan_out\[$chain\]" }
            break
        }
        set last [lindex $insts 0]
        if {[dict exists $chained [$last getName]]} { fail "chain $chain meets [$last getName] twice"; break }
        dict set chained [$last getName] $chain
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} { fail "[$last getName] has no output net"; break }
    }
    puts "check chain $chain: $length flops"
    if {$length > 1000} { fail "chain $chain holds $length flops" }
    if {$last ne "" && [feeds_one_flop_only $last]} { fail "chain $chain ends on [$last getName], which feeds only another flop" }
}
set missing [expr {[llength $flops] - [dict size $chained]}]
if {$missing} { fail "$missing scan flops are in no chain" }

set enable [[$block findBTerm $::scan_enable] getNet]
set reached 0
set inverted 0
set worst_fanout 0
set nets [list $enable 0]
while {[llength $nets]} {
    lassign $nets net parity
    set nets [lrange $nets 2 end]
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr count
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
            incr reached
            if {$parity} { incr inverted }
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)} $master]} {
            set next [expr {[string match sg13g2_inv* $master] ? !$parity : $parity}]
            foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] $next } }
        }
    }
    set worst_fanout [expr {max($worst_fanout, $count)}]
}
if {$inverted} { fail "scan_en reaches $inverted flops inverted" }
puts "check scan enable: reaches $reached of [llength $flops] flops, largest fanout $worst_fanout"
if {$reached != [llength $flops]} { fail "scan_en reaches $reached of [llength $flops] scan flops" }
# The enable's tree is built by repair, so its fanout is judged from detailed placement on.
if {$stage ni {1_floorplan 2_global_place} && $worst_fanout > 8} {
    fail "scan_en tree has a net of fanout $worst_fanout"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
