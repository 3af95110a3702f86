# Mux-D scan by database edits: flop swap after the floorplan, stitching by location after the first
# global placement

set ::scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A flop is replaced by a new instance of the same name, since the scan flop has more pins than
# the master it replaces.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $::scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![dict exists $::scan_masters $old]} continue
        set master [$db findMaster [dict get $::scan_masters $old]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

# Gates that synthesis inferred have their test enable tied low; in test mode every clock gate
# must be open, so those pins move to the test_mode port.
proc tie_gate_test_enables {} {
    set block [ord::get_db_block]
    set test [port_net $::test_mode]
    set count 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$inst findITerm SCD] ne "NULL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![net_is_tied_low $net]} continue
        $iterm disconnect
        $iterm connect $test
        incr count
    }
    remove_unloaded_ties
    puts "scan: $count clock gate test enables on $::test_mode"
}

proc net_is_tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} {
            return 1
        }
    }
    return 0
}

proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
        set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

proc scan_flops {} {
    set block [ord::get_db_block]
    set scan_names [dict values $::scan_masters]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_names} { lappend flops $inst }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop whose output feeds only the data pin of one other flop may be a synchronizer's first
# stage, so no chain ends on one.
proc feeds_one_flop_only {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"}
}

# Chains by location: the core is cut into one horizontal band a chain, each with an equal share
# of the flops, and every band is walked in serpentine rows of about 40 um. A chain starts and ends
# on the east edge, where its ports are.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set count [llength $flops]
    set chains $::scan_chains
    set by_y [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set by_y [lmap item $by_y { list [lindex $item 0] [lindex $item 1] [lindex $item 2] }]
    set row [expr {int(40.0 * [$block getDbUnitsPerMicron])}]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lrange $by_y $first $last]

        set rows {}
        foreach item $band { dict lappend rows [expr {[lindex $item 2] / $row}] $item }
        set order {}
        set westward 1
        foreach key [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 1 [dict get $rows $key]]
            if {$westward} { set items [lreverse $items] }
            lappend order {*}[lmap item $items { lindex $item 0 }]
            set westward [expr {!$westward}]
        }

        if {[feeds_one_flop_only [lindex $order end]]} {
            set index [llength $order]
            while {[incr index -1] > 0 && [feeds_one_flop_only [lindex $order $index]]} {}
            set moved [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $moved
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            set pin [$inst findITerm SCD]
            if {[$pin getNet] ne "NULL"} { $pin disconnect }
            $pin connect $previous
            set previous [q_net $inst]
        }
        connect_scan_out $chain $previous
        lappend lengths [llength $order]
    }
    remove_unloaded_ties
    puts "scan: $chains chains of [join $lengths {, }] flops"
    return $lengths
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc connect_scan_out {chain net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
    }
}
