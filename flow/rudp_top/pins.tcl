# rudp_top pin sides, from the placed partitions and macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# link ports
# Each linkN_ port sits on the west edge level with the pin of u_linkN that it feeds, so the two
# meet in one short Metal3 wire.
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match link_* $pin]} continue
        set port "link${index}_[string range $pin 5 end]"
        if {[$block findBTerm $port] eq "NULL"} { error "partition pin [$inst getName]/$pin has no port $port" }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer $::pin_layer -location [list $die_left $y] -force_to_die_boundary
    }
}

# The NACK pins face the MACs at the band's west end, in the channel between the macro rows. The
# host pins, core_clk and core_rst_n face the fabric on the east edge, centred on the band. The
# register port, test ports, reg_clk and reg_rst_n sit on the south edge under the strip.
set channel_low [expr {$desc_y + $desc_height + $::macro_halo_y}]
set channel_high [expr {$queue_y - $::macro_halo_y}]
set east_low [expr {max($core_bottom, $band_bottom - $::east_pin_reach)}]
set east_high [expr {min($core_bottom + $core_height, $band_top + $::east_pin_reach)}]
set strip_left [expr {$core_left + $part_width + $::partition_halo}]
set nack {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[matches $name $::link_pins]} continue
    if {[matches $name $::nack_pins]} {
        lappend nack $name
    } elseif {[matches $name $::east_pins]} {
        lappend east $name
    } elseif {[matches $name $::south_pins]} {
        lappend south $name
    } else {
        error "port $name has no side"
    }
}
set_io_pin_constraint -pin_names $nack -region left:[format %.2f $channel_low]-[format %.2f $channel_high]
set_io_pin_constraint -pin_names $east -region right:[format %.2f $east_low]-[format %.2f $east_high]
set_io_pin_constraint -pin_names $south -region bottom:[format %.2f $strip_left]-[format %.2f $core_right]
