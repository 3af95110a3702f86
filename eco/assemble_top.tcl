# rudp_top assembled again with the ECO partition: release 1.0's final database of the top, whose
# partition master is the ECO partition's abstract byte for byte (make compares the two LEF files
# first), saved as the final stage with no change to the top's own layout

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/rudp_top/setup.tcl

read_db $::env(FLOW_TOP_DB)

set ::clock_tree_built 1
read_timing {slow fast}
read_partition_views {slow fast}
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
save_stage 6_final
save_netlist 6_final
puts "assemble: [llength [[ord::get_db_block] getInsts]] instances from $::env(FLOW_TOP_DB) with the timing views of $::partition_views"
