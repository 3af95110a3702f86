# rudp_link, scan capture at the functional period

set core_period 8.695
source constraints/rudp_link/clock.sdc

# mode
# Scan capture: reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: the scan flops load their D inputs for one cycle.
set_case_analysis 0 [get_ports scan_en]
# Scan capture: memory BIST is off.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rudp_link/ports.sdc
