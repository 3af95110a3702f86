# rudp_top, functional mode

set core_period 8.695
set reg_period 50.0
source [file join [file dirname [info script]] clocks.sdc]

# Functional operation: no scan and no memory BIST.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: scan muxes select the functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: memory BIST is off.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] interfaces.sdc]
