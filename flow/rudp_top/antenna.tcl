# rudp_top antenna diodes at the partitions' edges
#
# The partition's abstract has no antenna values, so a long top net into or out of a partition can
# break the rule in the GDS while the router's check passes. A diode goes beside every partition
# input and beside every gate that a partition output drives, before global routing.
set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_block [ord::get_db_block]
set diodes 0

proc add_diode {net x y} {
    upvar #0 antenna_master master antenna_block block diodes count
    set inst [odb::dbInst_create $block $master "antenna_$count"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}

foreach inst [$antenna_block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            # The link inputs enter by the west edge, the others by the east edge.
            set box [$iterm getBBox]
            set edge [$inst getBBox]
            if {[$box xMin] - [$edge xMin] < [$edge xMax] - [$box xMax]} {
                add_diode $net [expr {[$edge xMin] - 3000}] [$box yMin]
            } else {
                add_diode $net [expr {[$edge xMax] + 1000}] [$box yMin]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                set gate [$load getInst]
                if {[[$gate getMaster] isBlock]} continue
                lassign [$gate getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna: $diodes diodes at the partitions' pins and at the gates they drive"
global_connect
detailed_placement
