# rudp_top global route: antenna diodes, routing with a congestion check of the strip, timing by mode

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_top/setup.tcl

set ::clock_tree_built 1
load_top_stage 4_cts {slow fast}
set_propagated_clock [all_clocks]

source flow/rudp_top/antenna.tcl

foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::signal_layers -clock $::clock_layers
# The router writes the congestion report only when it has congestion to report, so an old one
# is removed first.
set congestion_report $::flow_out/reports/5_global_route.congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report

# strip congestion
# The strip runs east of the partitions for the full height. Any overflow marker there fails the
# stage, because the strip's width was chosen to carry the partitions' nets.
set block [ord::get_db_block]
set strip_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
        set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
    }
}
set strip_left [expr {$strip_left / double([$block getDbUnitsPerMicron])}]
set overflow 0
set strip_overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    foreach line [split [read $report] "\n"] {
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
        incr overflow
        if {$x1 > $strip_left} { incr strip_overflow }
    }
    close $report
}
puts "global route: $overflow congested gcells, $strip_overflow of them in the strip east of x = [format %.1f $strip_left] um"

estimate_parasitics -global_routing
report_stage 5_global_route
save_stage 5_global_route

if {$strip_overflow} { error "global route overflows in the strip" }
