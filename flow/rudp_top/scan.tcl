# rudp_top scan chains: the top's own flops, by clock domain, on chains 16 to 19

# Flops by the clock that reaches them, from the timer
proc flops_by_clock {} {
    set block [ord::get_db_block]
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach cell [all_registers -clock $name -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [[$inst getMaster] getName] in [dict values $::scan_masters]} {
                dict lappend found $name $inst
            }
        }
    }
    return $found
}

# Each domain's flops are cut into one band a chain by y and walked in serpentine rows of 40 um,
# as in the partition. No chain ends on a synchronizer's first stage.
proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set domains [flops_by_clock]
    set row [expr {int(40.0 * [$block getDbUnitsPerMicron])}]
    set lengths {}
    dict for {clock flops} $domains {
        set chains [lmap {chain domain} $::scan_chain_domains { if {$domain ne $clock} continue; set chain }]
        if {![llength $chains]} { error "scan: no chain for clock $clock" }
        set count [llength $flops]
        set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
        foreach chain $chains position [lsearch -all $chains *] {
            set first [expr {$position * $count / [llength $chains]}]
            set last [expr {($position + 1) * $count / [llength $chains] - 1}]
            set rows {}
            foreach item [lrange $by_y $first $last] { dict lappend rows [expr {[lindex $item 2] / $row}] $item }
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
            lappend lengths "$chain $clock [llength $order]"
        }
    }
    remove_unloaded_ties
    puts "scan: chains [join $lengths {, }]"
}
