# rudp_top final database: the last checks on the routed layout, and its files

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/rudp_top/setup.tcl

set ::clock_tree_built 1
load_top_stage 6_eco {slow fast}
set_propagated_clock [all_clocks]

check_placement -verbose
check_antennas
save_stage 6_final
save_netlist 6_final

extract_parasitics -for_timing -ext_model_file $::kit_platform/rcx_patterns.rules
check_flow_rules 1 1
report_stage 6_final
