# rudp_link floorplan: outline, macros, pins, scan flops and power grid

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/rudp_link/setup.tcl

read_physical
read_timing slow
read_verilog $::env(FLOW_NETLIST)
link_design $::design
read_constraints

# outline
# The outline is frozen (setup.tcl). It was chosen as tall as the scan-swapped cells need at the
# target utilization, once the tree and repairs have grown them, and never less than the west
# macro column with its halos. That derivation stays as a report: it gives the height that the
# netlist would ask for and the utilization expected in the frozen outline, and warns when that
# leaves the target by more than a point, so that an ECO or a netlist change shows here and never
# moves the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::scan_masters $name]} { set master [$db findMaster [dict get $::scan_masters $name]] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 3.78
set core_width [expr {$::die_width - 2 * $::core_margin_x}]
set derived_height [expr {($cell_area * $::area_growth / $::target_utilization + $macro_area) / $core_width}]
set column [expr {191.34 + 64.36 + 2 * $::macro_halo_y + 20 * $row_height}]
set derived_height [expr {max($derived_height, $column)}]
set derived_height [expr {ceil($derived_height / $row_height) * $row_height}]
set die_height $::die_height
set core_height [expr {$die_height - 2 * $::core_margin_y}]
if {$core_height < $column} { error [format "the frozen core height of %.2f um is less than the macro column's %.2f um" $core_height $column] }
set expected [expr {100.0 * $cell_area * $::area_growth / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, frozen core %.2f x %.2f um (the cells would ask for %.2f um of height)" \
    $cell_area $macro_area $core_width $core_height $derived_height]
puts [format "floorplan: frozen outline %.2f x %.2f um, expected utilization %.1f%% against the target of %.1f%%" \
    $::die_width $die_height $expected [expr {100.0 * $::target_utilization}]]
if {abs($expected - 100.0 * $::target_utilization) > 1.0} {
    utl::warn FLW 1 [format "expected utilization %.1f%% leaves the target by more than one point" $expected]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $::die_width $die_height] \
    -core_area [list $::core_margin_x $::core_margin_y [expr {$::die_width - $::core_margin_x}] [expr {$die_height - $::core_margin_y}]]
make_signal_tracks
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# macros
# The arrival bitmap takes the north-west corner and the stream state the south-west corner, pins
# facing each other across the band where the header check, arrival and scanner sit. The payload
# buffer takes the north-east corner, pins facing the payload path below it.
proc place_macro_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set bitmap [macro_of $::bitmap_master]
set stream_state [macro_of $::stream_state_master]
set payload [macro_of $::payload_master]
set bitmap_height [expr {[[$bitmap getMaster] getHeight] / double($dbu)}]
set payload_width [expr {[[$payload getMaster] getWidth] / double($dbu)}]
set payload_height [expr {[[$payload getMaster] getHeight] / double($dbu)}]
set stream_state_height [expr {[[$stream_state getMaster] getHeight] / double($dbu)}]

place_macro_at $bitmap $core_left [expr {$core_top - $bitmap_height}] R0
place_macro_at $stream_state $core_left $core_bottom MX
place_macro_at $payload [expr {$core_right - $payload_width}] [expr {$core_top - $payload_height}] R0

# Rows are cut back from every macro by its halo, which keeps cells off the macro's pin channel.
# Rows left shorter than a strap pitch, as in the gap between the two north macros, would reach no
# supply strap and are removed.
cut_rows -halo_width_x $::macro_halo_x -halo_width_y $::macro_halo_y -row_min_width 130

source flow/rudp_link/pins.tcl
place_pins -hor_layers $::pin_layer -ver_layers Metal2

# scan flops and clock gate test enables
swap_scan_flops
tie_gate_test_enables

# power grid
source flow/rudp_link/grid.tcl

# Scan inputs stay open until the chains are stitched, so endpoints are checked from placement on.
check_flow_rules 0
report_stage 1_floorplan
save_stage 1_floorplan
