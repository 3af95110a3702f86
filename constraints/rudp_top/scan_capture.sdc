# rudp_top, scan capture at the functional period

set core_period 8.695
set reg_period 50.0
source [file join [file dirname [info script]] clocks.sdc]

# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan mux selects the functional data.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off during scan.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] interfaces.sdc]
