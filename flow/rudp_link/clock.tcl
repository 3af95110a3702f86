# rudp_link clock tree and post-tree repair

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_link/setup.tcl

load_stage 3_place {slow fast}
estimate_parasitics -placement

# root gate
# The partition's root gate is the clock gate on the clock port that drives the most registers.
# It goes next to the core_clk pin, so the tree starts behind it and the always-on part stays short.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set root ""
set widest 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] eq "NULL"} continue
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$loads > $widest} {
        set root $inst
        set widest $loads
    }
}
if {$root ne ""} {
    set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$root getMaster] getWidth]
    $root setLocation [expr {[$box xMin] - $width - 10 * $dbu}] [$box yMin]
    $root setPlacementStatus PLACED
    detailed_placement
    $root setPlacementStatus FIRM
    puts "clock: root gate [$root getName] at the core_clk pin, driving $widest pins"
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked the SRAMs about 1.2 ns ahead of
# the registers. Their clock pins leave the tree for the build and join a register leaf after it.
set sram_clock_pins {}
set sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend sram_clock_pins $inst $iterm
        dict set sram_clock_nets $inst [$iterm getNet]
        $iterm disconnect
    }
}

# tree
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by 8. Every gated net
# gets its own tree; leaving the small gated nets out, with the gates as sinks, gave the same skew
# and nine times the hold buffers.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -max_skew 0.25
repair_clock_nets
detailed_placement

# Each SRAM takes the nearest leaf of its own net's tree, behind buffers only, that drives register
# clock pins alone and has room for its pins under the fanout limit of 8. The macro is then clocked
# with those registers and by the same gate as before.
proc register_leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver ""
        set sinks 0
        set registers 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                set registers 0
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
                incr sinks
            } else {
                set registers 0
            }
        }
        if {$driver ne "" && $sinks > 0 && $registers} { lappend leaves [list $net $driver] }
    }
    return $leaves
}

dict for {inst pins} $sram_clock_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set nearest 1e12
    foreach leaf [register_leaf_nets [dict get $sram_clock_nets $inst]] {
        lassign $leaf net driver
        if {[llength [$net getITerms]] - 1 + [llength $pins] > 8} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} { error "no register leaf net has room for the clock pins of [$inst getName]" }
    foreach iterm $pins { $iterm connect $best }
    puts [format "clock: %s on %s, driver %.0f um away" [$inst getName] [$best getName] \
        [expr {$nearest / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets follow the built tree, so the constraints are read again behind it.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::flow_sdc
estimate_parasitics -placement

# repair
# Hold into the SRAMs' pins needs a margin of 0.1 ns to survive extraction.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_flow_rules 1 1
report_clock_skew
report_stage 4_cts
save_stage 4_cts
