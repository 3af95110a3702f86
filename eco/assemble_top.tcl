# rudp_top assembled again with the ECO partition: the top's final DEF read over the partition's new
# abstract, then saved as the final stage with no change to the top's own layout

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/rudp_top/setup.tcl

read_physical
read_lef $::partition_views/$::partition_master.lef
read_def $::env(FLOW_TOP_DEF)

set ::clock_tree_built 1
read_timing {slow fast}
read_partition_views {slow fast}
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
save_stage 6_final
save_netlist 6_final
puts "assemble: [llength [[ord::get_db_block] getInsts]] instances from $::env(FLOW_TOP_DEF) over $::partition_views/$::partition_master.lef"
