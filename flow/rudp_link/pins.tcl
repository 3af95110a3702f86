# rudp_link pin sides, from the placed macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set stream_state_height [expr {[[[macro_of $::stream_state_master] getMaster] getHeight] / double($dbu)}]
set bitmap_height [expr {[[[macro_of $::bitmap_master] getMaster] getHeight] / double($dbu)}]
set payload_height [expr {[[[macro_of $::payload_master] getMaster] getHeight] / double($dbu)}]

# link_ faces the MAC on the west edge, in the band between the two west macros. Every other port
# faces the top's strip on the east edge, below the payload buffer.
set west_low [expr {$core_bottom + $stream_state_height + $::macro_halo_y}]
set west_high [expr {$core_top - $bitmap_height - $::macro_halo_y}]
set east_low [expr {$core_bottom + 10.0}]
set east_high [expr {$core_top - $payload_height - $::macro_halo_y}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    lappend [pin_side [$bterm getName]] [$bterm getName]
}
set_io_pin_constraint -pin_names $west -region left:[format %.2f $west_low]-[format %.2f $west_high]
set_io_pin_constraint -pin_names $east -region right:[format %.2f $east_low]-[format %.2f $east_high]

