# rudp_top clock tree: from a root in the centre band to the partitions' clock pins and the root gates

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/rudp_top/setup.tcl
source flow/rudp_top/scan.tcl

load_top_stage 3_place {slow fast}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root
# core_clk enters on the east edge beside the band. One root buffer in the band's channel, where
# the strip meets it, starts the tree at the same distance from the north and south partitions.
# The tree builder counts each partition's clock pin with the insertion delay of its timing view.
set channel_low 0
set channel_high 0
set strip_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getName] eq $::descriptor_master} { set channel_low [expr {max($channel_low, [$box yMax])}] }
    if {[$master getName] eq $::queue_master} {
        set channel_high [expr {$channel_high == 0 ? [$box yMin] : min($channel_high, [$box yMin])}]
    }
    if {[$master getName] eq $::partition_master} { set strip_left [expr {max($strip_left, [$box xMax])}] }
}
set core [$block getCoreArea]
set root_x [expr {($strip_left + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {($channel_low + $channel_high) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $::clock_root_buffer -net core_clk -location [list $root_x $root_y] \
    -buffer_name core_clk_root -net_name core_clk_band]
set_dont_touch $root
puts [format "clock: root buffer at %.1f %.1f um" $root_x $root_y]

clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
    -sink_clustering_size $::clock_leaf_fanout -distance_between_buffers $::clock_buffer_distance \
    -max_skew $::clock_max_skew
unset_dont_touch $root
order_chains_by_leaf

# Port budgets count from the tree's mean arrival, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup
repair_timing -hold -hold_margin $::hold_margin

# link inputs
# A link input reaches its partition's register through its port buffer in the west rows alone, so
# the report shows the hold that the top leaves there.
set link_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match $::link_pins [$bterm getName]] && [$bterm getIoType] eq "INPUT"} { lappend link_inputs [$bterm getName] }
}
report_checks -path_delay min -from [get_ports $link_inputs] -group_path_count 4 -format end \
    > $::flow_out/reports/4_cts.link_hold.rpt
detailed_placement
estimate_parasitics -placement
check_flow_rules
report_stage 4_cts
save_stage 4_cts
