# rudp_link, functional mode

set core_period 8.695
source constraints/rudp_link/clock.sdc

# mode
# Functional operation: scan and memory BIST are off.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: the scan flops load their D inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the macros are on their functional ports.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rudp_link/ports.sdc
