# rudp_top, memory BIST at speed

set core_period 8.695
set reg_period 50.0
source [file join [file dirname [info script]] clocks.sdc]

# BIST runs with test mode off, so resets and clock gates work as in operation.
set_case_analysis 0 [get_ports test_mode]
# Scan muxes select the functional data while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# mbist_en is left free here. It is the asynchronous start of the test and is
# bounded at its synchronizer with the other ports.

source [file join [file dirname [info script]] interfaces.sdc]
