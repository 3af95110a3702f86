# rudp_top, scan shift at 25 MHz

set core_period 40.0
set reg_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan mux selects its chain input.
set_case_analysis 1 [get_ports scan_en]
# Memory BIST is off during scan.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] interfaces.sdc]
