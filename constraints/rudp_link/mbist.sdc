# rudp_link, memory BIST at speed

set core_period 8.695
source constraints/rudp_link/clock.sdc

# mode
# Memory BIST: scan is off.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: the scan flops load their D inputs.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST: the top holds the synchronized enable high for the whole test, so the root gate stays
# open and the macros stay on their BIST ports.
set_case_analysis 1 [get_ports mbist_en]

source constraints/rudp_link/ports.sdc
