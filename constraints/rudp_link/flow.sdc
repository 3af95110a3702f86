# rudp_link, for placement, clock tree and routing: functional period with the test controls free

# The layout is optimised against the union of the modes. The test controls keep a timed input
# instead of case analysis, so shift and BIST paths get setup and hold repair at the functional
# period, which is stricter than any of the modes.
set core_period 8.695
source constraints/rudp_link/clock.sdc
source constraints/rudp_link/ports.sdc

# test controls
set test_controls [get_ports {test_mode scan_en mbist_en}]
set_input_delay {*}$outside -max [expr {$boundary_share * $core_period}] $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls
