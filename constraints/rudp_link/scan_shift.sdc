# rudp_link, scan shift at 25 MHz

set core_period 40.0
source constraints/rudp_link/clock.sdc

# mode
# Scan shift: reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: memory BIST is off.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rudp_link/ports.sdc
