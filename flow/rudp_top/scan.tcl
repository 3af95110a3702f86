# rudp_top scan chains: the top's own flops, by clock domain, behind and beside the partitions' chains

# The top's core_clk flops are too many for chains 16 to 18 alone. Each link port's flops therefore
# shift behind its partition: scan_in[4N+k] stays on u_linkN/scan_in[k], and u_linkN/scan_out[k]
# feeds a top segment whose last flop drives scan_out[4N+k]. The partition's inputs keep their RTL
# nets, so equivalence still compares them, and only scan outputs are rewired. A segment is kept to
# $::scan_segment_max flops, so that with the partition's own chain it stays within the chain
# limit. The remaining core_clk flops take chains 16 to 18 and the reg_clk flops chain 19. Every
# chain holds one clock, and no chain ends on a synchronizer's first stage.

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

# Serpentine order: flops in rows of 40 um by y, each row walked the other way from the last
proc serpentine {flops} {
    set row [expr {int(40.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        dict lappend rows [expr {$y / $row}] [list $inst $x]
    }
    set order {}
    set westward 1
    foreach key [lsort -integer [dict keys $rows]] {
        set items [lsort -integer -index 1 [dict get $rows $key]]
        if {$westward} { set items [lreverse $items] }
        lappend order {*}[lmap item $items { lindex $item 0 }]
        set westward [expr {!$westward}]
    }
    return $order
}

# Equal shares of a list of flops sorted by y
proc cut_by_y {flops parts} {
    set by_y [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [inst_center $inst] 1] }]]
    set count [llength $by_y]
    set shares {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend shares [lmap item [lrange $by_y $first $last] { lindex $item 0 }]
    }
    return $shares
}

proc link_chain {net order} {
    foreach inst $order {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $net
        set net [q_net $inst]
    }
    return $net
}

proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set domains [flops_by_clock]
    set lengths {}

    # link port segments behind the partition chains
    set core_flops [dict get $domains core_clk]
    foreach partition $::partitions {
        regexp {(\d+)$} $partition -> index
        set prefix "g_port\[$index\].u_port."
        set port_flops {}
        set rest {}
        foreach inst $core_flops {
            if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
                lappend port_flops $inst
            } else {
                lappend rest $inst
            }
        }
        set core_flops $rest
        set inst [$block findInst $partition]
        set shares [cut_by_y $port_flops $::partition_chains]
        for {set chain 0} {$chain < $::partition_chains} {incr chain} {
            set order [serpentine [lindex $shares $chain]]
            if {[llength $order] > $::scan_segment_max} {
                error "scan: segment ahead of $partition chain $chain has [llength $order] flops"
            }
            set port [expr {$::partition_chains * $index + $chain}]
            set pin [$inst findITerm "scan_out\[$chain\]"]
            set segment [odb::dbNet_create $block "scan_segment_${index}_${chain}"]
            $pin disconnect
            $pin connect $segment
            connect_scan_out $port [link_chain $segment $order]
            lappend lengths "$port core_clk $partition+[llength $order]"
        }
    }
    dict set domains core_clk $core_flops

    # the top's own chains
    dict for {clock flops} $domains {
        set chains [lmap {chain domain} $::scan_chain_domains { if {$domain ne $clock} continue; set chain }]
        if {![llength $chains]} { error "scan: no chain for clock $clock" }
        foreach chain $chains share [cut_by_y $flops [llength $chains]] {
            set order [serpentine $share]
            if {[feeds_one_flop_only [lindex $order end]]} {
                set index [llength $order]
                while {[incr index -1] > 0 && [feeds_one_flop_only [lindex $order $index]]} {}
                set moved [lindex $order $index]
                set order [lreplace $order $index $index]
                lappend order $moved
            }
            connect_scan_out $chain [link_chain [port_net "scan_in\[$chain\]"] $order]
            lappend lengths "$chain $clock [llength $order]"
        }
    }
    remove_unloaded_ties
    puts "scan: chains [join $lengths {, }]"
}

# Chain order by clock leaf
# Stitched by location, neighbours in a chain often hang on different leaves of the tree, and at
# the top's 4 ns of insertion delay every such shift path needed hold buffers (1,009 of them, against
# none between flops of one leaf). Once the tree is built, each chain segment between fixed ends
# is reordered so that the flops of a leaf follow each other, leaves in the order in which the
# location order first meets them. The segment's last flop stays last, so no chain comes to end on
# a synchronizer's first stage.
proc order_chains_by_leaf {} {
    set block [ord::get_db_block]
    set next_by_net {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $::scan_masters]} continue
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
        dict set next_by_net [[$scd getNet] getName] $inst
        lappend flops $inst
    }
    set heads {}
    foreach inst $flops {
        set driver [[[$inst findITerm SCD] getNet] getName]
        set from_flop 0
        foreach iterm [[[$inst findITerm SCD] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" &&
                [[[$iterm getInst] getMaster] getName] in [dict values $::scan_masters]} { set from_flop 1 }
        }
        if {!$from_flop} { lappend heads $inst }
    }

    set segments 0
    set moves 0
    set before 0
    set after 0
    foreach head $heads {
        set order [list $head]
        set inst $head
        while {1} {
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" || ![dict exists $next_by_net [$net getName]]} break
            set inst [dict get $next_by_net [$net getName]]
            lappend order $inst
        }
        if {[llength $order] < 3} continue
        set source [[$head findITerm SCD] getNet]
        set last [lindex $order end]
        set leaves {}
        foreach inst [lrange $order 0 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set reordered [concat {*}[dict values $leaves] [list $last]]
        foreach sequence [list $order $reordered] counter {before after} {
            for {set index 1} {$index < [llength $sequence]} {incr index} {
                if {[[[lindex $sequence $index] findITerm CLK] getNet] ne [[[lindex $sequence [expr {$index - 1}]] findITerm CLK] getNet]} {
                    incr $counter
                }
            }
        }
        if {$reordered eq $order} continue
        set net $source
        foreach inst $reordered {
            set pin [$inst findITerm SCD]
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
                incr moves
            }
            set net [q_net $inst]
        }
        incr segments
    }
    puts "scan: $segments chain segments reordered by clock leaf, $moves scan inputs moved, leaf changes along the chains $before before and $after after"
}
