# Metal-only ECO with the spare groups, on a level's final database
#
# The edits in FLOW_ECO join spare cells into nets and move pins from one net to another, with the
# commands below. No cell is added, removed, moved, flipped or resized: the script stops before
# writing anything if one is, so the base layers stay as taped out and only the metal and via masks
# change. The nets whose pins changed lose their wires and are routed again; the rest keep theirs.
#
#   spare_connect INSTANCE PIN NET   a spare cell's pin (spare_*) to a net, off its tie cell
#   pin_connect INSTANCE PIN NET     any cell's pin to another net, as a fix needs
#   new_net NAME                     a net for a spare's output
#
# FLOW_ECO_DB names the database read, FLOW_ECO_OUT the stage written in FLOW_OUT (7_spare_eco).

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set edits $::env(FLOW_ECO)
set from $::env(FLOW_ECO_DB)
set to [expr {[info exists ::env(FLOW_ECO_OUT)] ? $::env(FLOW_ECO_OUT) : "7_spare_eco"}]
if {![file readable $edits]} { error "spare_eco: cannot read the edits $edits" }

set ::clock_tree_built 1
read_timing {slow fast}
if {[info procs read_partition_views] ne ""} { read_partition_views {slow fast} }
read_db $from
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every instance with its master, place, orientation and status, to compare after routing
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

set ::eco_nets {}
set ::eco_pins 0

proc eco_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "spare_eco: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spare_eco: $instance has no pin $pin" }
    return $iterm
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "spare_eco: no net $name (new_net makes one)" }
    if {[$net getSigType] in {POWER GROUND}} { error "spare_eco: $name is a supply net" }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "spare_eco: net $name exists" }
    odb::dbNet_create $block $name
    puts "spare_eco: new net $name"
}

proc pin_connect {instance pin net_name} {
    set iterm [eco_iterm $instance $pin]
    set net [eco_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::eco_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_nets $net
    incr ::eco_pins
    puts "spare_eco: $instance/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

proc spare_connect {instance pin net_name} {
    if {![string match $::spare_eco_pattern $instance]} {
        error "spare_eco: $instance is not a spare cell ($::spare_eco_pattern)"
    }
    [[ord::get_db_block] findInst $instance] setDoNotTouch 0
    pin_connect $instance $pin $net_name
}

set ::spare_eco_pattern [expr {[info exists ::env(FLOW_SPARE_PATTERN)] ? $::env(FLOW_SPARE_PATTERN) : "spare_*"}]
set before [placement_snapshot]

puts "spare_eco: $edits on $from"
source $edits
set touched [lsort -unique $::eco_nets]
if {![llength $touched]} { error "spare_eco: the edits changed no pin" }

# Only the touched nets are routed again, over the fill that stays in place.
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $::flow_out/reports/${to}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $::signal_layers -] end] -droute_end_iter 64
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] { if {[string match "violation type:*" $line]} { incr violations } }
    close $channel
}

# metal only
set after [placement_snapshot]
set changed {}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
        lappend changed "$name [lindex $state 0] at [lrange $state 1 2] now [lindex [dict get $after $name] 0] at [lrange [dict get $after $name] 1 2]"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} { lappend changed "$name added ([lindex $state 0])" }
}
foreach line [lrange $changed 0 19] { puts "spare_eco: not metal-only: $line" }
if {[llength $changed]} { error "spare_eco: [llength $changed] instances changed; the ECO is not metal-only" }
if {$violations} { error "spare_eco: $violations routing violations in $drc_report" }

check_antennas
save_stage $to
save_netlist $to
extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
puts [format "spare_eco: %d pins on %d nets rerouted, %d instances unchanged, 0 routing violations, worst setup %.3f ns, worst hold %.3f ns" \
    $::eco_pins [llength $touched] [dict size $after] [sta::worst_slack -max] [sta::worst_slack -min]]
