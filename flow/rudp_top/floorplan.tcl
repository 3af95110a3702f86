# rudp_top floorplan: outline, partitions, macros, pins, scan flops and power grid

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/rudp_top/setup.tcl

read_physical
read_lef $::partition_views/$::partition_master.lef
read_timing slow
read_partition_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $::design
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap item [lsort -index 0 $found] { lindex $item 1 }
}

# measured sizes
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $::scan_masters $name]} { set master [$db findMaster [dict get $::scan_masters $name]] }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set partitions [instances_of $::partition_master]
set queues [instances_of $::queue_master]
set descriptors [instances_of $::descriptor_master]
if {[llength $partitions] != 4 || [llength $queues] != 2 || [llength $descriptors] != 2} {
    error "expected 4 partitions, 2 range queue and 2 descriptor macros"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set queue_width [microns [[[lindex $queues 0] getMaster] getWidth]]
set queue_height [microns [[[lindex $queues 0] getMaster] getHeight]]
set desc_width [microns [[[lindex $descriptors 0] getMaster] getWidth]]
set desc_height [microns [[[lindex $descriptors 0] getMaster] getHeight]]
set blocked_area [expr {4 * $part_width * $part_height + 2 * $queue_width * $queue_height + 2 * $desc_width * $desc_height}]

# routing demand
# Every partition net that leaves by the east edge reaches top logic through the strip. Beside
# the band the strip carries the nets of both partitions on that side.
set part_nets 0
foreach iterm [[lindex $partitions 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[string match link_* [[$iterm getMTerm] getName]]} continue
    incr part_nets
}
set east_ports 0
foreach bterm [$block getBTerms] {
    foreach pattern $::east_pins { if {[string match $pattern [$bterm getName]]} { incr east_ports; break } }
}

proc tracks_per_micron {layers} {
    set tech [[ord::get_db] getTech]
    set sum 0.0
    foreach name $layers { set sum [expr {$sum + 1.0 / [microns [[$tech findLayer $name] getPitch]]}] }
    return $sum
}
set strip_route [expr {2 * $part_nets / ([tracks_per_micron $::strip_layers] * $::route_share)}]
set band_route [expr {$east_ports / ([tracks_per_micron $::band_layers] * $::route_share)}]

# outline
# The column fixes the core's height: four partitions on whole rows, a channel between the partitions
# of each pair, and the band, which is as tall as its two macro rows and the channel between their
# pin edges that carries the host bus to the east edge. The width was chosen from the free area
# that the routed cells need at the target utilization and is now frozen, and the strip is what it
# leaves east of the column. The strip must still carry the partitions' nets, and the passage beside the
# descriptor row, which is wider than a partition, must carry the south pair's.
set row_height 3.78
set site_width 0.48
set band_channel [expr {max($::band_channel_min, $band_route)}]
set band_height [expr {2 * $::partition_halo + $queue_height + $band_channel + $desc_height}]
set band_height [expr {ceil($band_height / $row_height - 1e-6) * $row_height}]
set channel [expr {$::channel_rows * $row_height}]
if {$channel > $::channel_max} { error "channel of $channel um is wider than $::channel_max um" }
set part_rows [expr {ceil($part_height / $row_height - 1e-6) * $row_height}]
set core_height [expr {4 * $part_rows + 2 * $channel + $band_height}]

# The outline is frozen (setup.tcl). The derivation from the cell area stays as a report: it gives
# the width that the netlist would ask for and the utilization expected in the frozen outline, and
# warns when that leaves the target by more than a point, so that an ECO or a netlist change shows
# here and never moves the die.
if {abs($core_height + 2 * $::core_margin_y - $::die_height) > 0.005} {
    error [format "the column (%.2f um of core and margins) does not fill the frozen die height of %.2f um" \
        [expr {$core_height + 2 * $::core_margin_y}] $::die_height]
}
set free_area [expr {$cell_area * $::area_growth / $::target_utilization}]
set derived_width [expr {round(($free_area + $blocked_area) / $core_height / $site_width) * $site_width}]
set core_width [expr {$::die_width - $::core_margin_x - $::core_margin_east}]
set west_column [expr {$::west_rows + $::west_gap}]
set strip_width [expr {$core_width - $west_column - $part_width}]
set desc_row [expr {2 * $desc_width}]
set passage [expr {$core_width - $west_column - $desc_row - $::macro_halo_x}]
set passage_route [expr {$strip_route / 2}]
if {$strip_width < $strip_route} {
    utl::warn FLW 2 [format "strip of %.1f um is narrower than the %.1f um that its nets need" $strip_width $strip_route]
}
set core_area [expr {$core_width * $core_height}]
set expected [expr {100.0 * $cell_area * $::area_growth / ($core_area - $blocked_area)}]
puts [format "floorplan: cells %.0f um2 (%.0f um2 after growth), partitions and macros %.0f um2" \
    $cell_area [expr {$cell_area * $::area_growth}] $blocked_area]
puts [format "floorplan: %d east nets a partition, strip routing needs %.1f um, band channel %.1f um for %d ports" \
    $part_nets $strip_route $band_channel $east_ports]
puts [format "floorplan: core height %.2f um = 4 x %.2f partition + 2 x %.2f channel + %.2f band" \
    $core_height $part_rows $channel $band_height]
puts [format "floorplan: frozen core width %.2f um (the cells would ask for %.2f um), west column %.1f um, strip %.1f um, passage beside the descriptors %.1f um (its nets need %.1f um)" \
    $core_width $derived_width $west_column $strip_width $passage $passage_route]
puts [format "floorplan: frozen outline %.2f x %.2f um, expected utilization %.1f%% against the target of %.1f%%" \
    $::die_width $::die_height $expected [expr {100.0 * $::target_utilization}]]
if {abs($expected - 100.0 * $::target_utilization) > 1.0} {
    utl::warn FLW 1 [format "expected utilization %.1f%% leaves the target by more than one point" $expected]
}

set die_width $::die_width
set die_height $::die_height
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::core_margin_x $::core_margin_y [expr {$die_width - $::core_margin_east}] [expr {$die_height - $::core_margin_y}]]
make_signal_tracks
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# partitions
# One column beside the west rows, u_link0 at the north and u_link3 at the south, all in R0 so that
# their TopMetal1 straps line up. Each partition's rows start on the row grid.
proc place_block {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set macro_left [expr {$core_left + $west_column}]
set band_bottom [expr {$core_bottom + 2 * $part_rows + $channel}]
set band_top [expr {$band_bottom + $band_height}]
set part_y [list \
    [expr {$band_top + $part_rows + $channel}] \
    $band_top \
    [expr {$core_bottom + $part_rows + $channel}] \
    $core_bottom]
foreach inst $partitions y $part_y { place_block $inst $macro_left $y R0 }

# band macros
# The range queue takes the band's north side, pins south, at its west end beside the NACK pins.
# The descriptor copies take the south side, pins north, also from the west end and side by side,
# since their short edges have no pins, so that the passage beside them keeps every micron. Their
# NWells reach their short edges, so the west copy stands a well gap apart, in the column's gap
# rather than in the passage. Both pin edges face the channel where the band's logic sits.
set queue_y [expr {$band_top - $::partition_halo - $queue_height}]
place_block [lindex $queues 0] $macro_left $queue_y R0
place_block [lindex $queues 1] [expr {$macro_left + $queue_width + $::macro_halo_x}] $queue_y R0
set desc_y [expr {$band_bottom + $::partition_halo}]
place_block [lindex $descriptors 0] [expr {$macro_left - $::descriptor_gap}] $desc_y MX
place_block [lindex $descriptors 1] [expr {$macro_left + $desc_width}] $desc_y MX

cut_rows -halo_width_x $::macro_halo_x -halo_width_y $::macro_halo_y -row_min_width 20

# west rows
# The link ports' buffers sit in a column of rows between the west pins and the partitions. The
# macros' halo would take the whole column, so its rows are made here, wherever no row is left.
set site [[lindex [$block getRows] 0] getSite]
set west_sites [expr {round($::west_rows / $site_width)}]
set row_count [expr {round(($core_height + 1e-6) / $row_height)}]
set row_orient {}
set west_taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    if {[$box xMin] < round($macro_left * $dbu)} { dict set west_taken [$box yMin] 1 }
}
set first_orient [dict get $row_orient [expr {round($core_bottom * $dbu)}]]
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]
set west_made 0
for {set index 0} {$index < $row_count} {incr index} {
    set y [expr {round(($core_bottom + $index * $row_height) * $dbu)}]
    if {[dict exists $west_taken $y]} continue
    odb::dbRow_create $block "WEST_ROW_$index" $site [expr {round($core_left * $dbu)}] $y \
        [expr {$index % 2 ? $other_orient : $first_orient}] HORIZONTAL $west_sites [$site getWidth]
    incr west_made
}
puts "floorplan: $west_made west rows of $west_sites sites"

# Soft blockages keep placed cells out of a box, while repair and the tree may still use it.
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# The south partitions' nets pass the descriptor row in the strip. The passage has no rows, so its
# rails need no via stacks up to the supply straps, which would close vertical tracks there, and no
# cells sit at its north mouth either, where the nets fan out into the band.
set passage_top [expr {$desc_y + $desc_height + $::macro_halo_y}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] > $macro_left + $desc_row - 0.01 && [microns [$box yMin]] > $band_bottom - 0.01 &&
        [microns [$box yMax]] < $passage_top + 0.01} {
        odb::dbRow_destroy $row
    }
}
soft_blockage [expr {$macro_left + $desc_row}] $passage_top $core_right [expr {$passage_top + $::passage_mouth}]

# The halo between the south pair's top edge and the descriptor row is too thin to route in, but
# the global router counted its few tracks and crowded nets into it around the partition's corner.
# Routing obstructions on the signal layers close it.
set gap [list $macro_left [expr {$band_bottom - $::partition_halo}] [expr {$macro_left + $part_width}] $desc_y]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $gap { expr {round($value * $dbu)} }]
}

# The west rows are for the port buffers, diodes and spares that come after global placement, so
# the placer keeps logic out of them.
soft_blockage $core_left $core_bottom $macro_left [microns [$core yMax]]

# Every partition pin but the link pins leaves by the east edge into the strip, so the first
# microns beside that edge are kept for pin access.
foreach inst $partitions {
    set box [$inst getBBox]
    soft_blockage [microns [$box xMax]] [microns [$box yMin]] [expr {[microns [$box xMax]] + $::pin_access}] [microns [$box yMax]]
}

# The strip's last rows before the passage stay free too, where the south pair's nets gather to
# enter it.
soft_blockage [expr {$macro_left + $part_width + $::partition_halo}] [expr {$band_bottom - $::passage_mouth}] $core_right $band_bottom

source flow/rudp_top/pins.tcl
place_pins -hor_layers $::pin_layer -ver_layers $::south_pin_layers

# scan flops and clock gate test enables
swap_scan_flops
tie_gate_test_enables

source flow/rudp_top/grid.tcl

check_flow_rules 0
report_stage 1_floorplan
save_stage 1_floorplan
