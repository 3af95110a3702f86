# Release 1.1 on the released rudp_link layout: data headers of version 0x02 accepted beside 0x01
#
# The version check is part of the next state of u_link_rx.word0_ok. In the release netlist bits 9
# and 8 of the held header word reach one NOR gate of that cone as bit 9 and as the inverse of bit 8,
# so the gate passes only version bits 9:8 = 01. Both pins move to the XNOR of bits 8 and 9, built
# from the nearest free spare group's mux (bit 9 selects bit 8 or its inverse) and inverter. The gate
# then passes 01 and 10, and bits 15:10 keep their own checks in the other gates of the cone.
# Cells and nets are found by query on the database, and the script stops if the cone is not as
# described. Sourced by flow/lib/spare_eco.tcl, which routes the touched nets and checks that no
# instance changed.

set eco_register {u_link_rx.word0_ok$_DFFE_PP_}
set eco_bits {u_link_rx.main_data[9] u_link_rx.main_data[8]}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# register and polarity behind a chain of buffers and inverters
proc eco_source {net} {
    set inverted 0
    while 1 {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { return [list "" 0] }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return [list [string map {\\ {}} [$net getName]] $inverted]
        }
    }
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_distance_um {a b} {
    lassign [eco_center $a] ax ay
    lassign [eco_center $b] bx by
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {hypot($ax - $bx, $ay - $by) / $dbu}
}

# the gate of the cone that reads bit 9 and the inverse of bit 8
set block [ord::get_db_block]
set register [$block findInst $eco_register]
if {$register eq "NULL"} { error "release_1_1: no register $eco_register" }
set frontier [list [[$register findITerm D] getNet]]
set cone {}
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match "*dfrbp*" [[$inst getMaster] getName]]} continue
        lappend cone $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
    }
    set frontier $next
}
set found {}
foreach inst [lsort -unique $cone] {
    if {![string match "sg13g2_nor*" [[$inst getMaster] getName]]} continue
    set bit9 ""
    set bit8 ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [eco_source [$iterm getNet]] source inverted
        if {$source eq [lindex $eco_bits 0] && !$inverted} { set bit9 $iterm }
        if {$source eq [lindex $eco_bits 1] && $inverted} { set bit8 $iterm }
    }
    if {$bit9 ne "" && $bit8 ne ""} { lappend found [list $inst $bit9 $bit8] }
}
if {[llength $found] != 1} {
    error "release_1_1: expected one NOR gate reading bit 9 and the inverse of bit 8 in the cone of $eco_register, found [llength $found]"
}
lassign [lindex $found 0] gate bit9 bit8
set gate_name [$gate getName]
set bit9_pin [[$bit9 getMTerm] getName]
set bit8_pin [[$bit8 getMTerm] getName]
set bit9_net [[$bit9 getNet] getName]
set bit8_net [[$bit8 getNet] getName]
puts "release_1_1: $gate_name ([[$gate getMaster] getName]) reads bit 9 on $bit9_pin ($bit9_net) and bit 8 inverted on $bit8_pin ($bit8_net)"

# nearest spare group whose mux and inverter are free
proc eco_free {inst pins} {
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}
set best ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_mux" $name]} continue
    set group [string range $name 0 end-4]
    set inverter [$block findInst ${group}_inv]
    if {$inverter eq "NULL" || ![eco_free $inst {A0 A1 S}] || ![eco_free $inverter {A}]} continue
    set distance [expr {max([eco_distance_um $inst $gate], [eco_distance_um $inverter $gate])}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
}
if {$best eq ""} { error "release_1_1: no spare group has a free mux and inverter" }
set group [lindex $best 0]
foreach kind {mux inv} {
    set inst [$block findInst ${group}_$kind]
    puts [format "release_1_1: spare %s (%s) of group %s, %.1f um from %s" [$inst getName] \
        [[$inst getMaster] getName] $group [eco_distance_um $inst $gate] $gate_name]
}

# bit 8 from its inverse, then the XNOR of bits 8 and 9 into both pins
new_net eco1_version_bit8
new_net eco1_version_same
spare_connect ${group}_inv A $bit8_net
spare_connect ${group}_inv Y eco1_version_bit8
spare_connect ${group}_mux S $bit9_net
spare_connect ${group}_mux A0 $bit8_net
spare_connect ${group}_mux A1 eco1_version_bit8
spare_connect ${group}_mux X eco1_version_same
pin_connect $gate_name $bit9_pin eco1_version_same
pin_connect $gate_name $bit8_pin eco1_version_same
