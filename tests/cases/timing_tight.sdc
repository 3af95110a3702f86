# Timing test case for power_case: a clock too fast for its one path and a clock-path slew limit
# below the clock's own input transition
create_clock -name clk -period 0.2 [get_ports clk]
set_clock_uncertainty 0.05 [all_clocks]
set_input_transition 0.1 [get_ports clk]
set_input_delay 0.05 -clock clk [get_ports {rst_n en}]
set_output_delay 0.05 -clock clk [get_ports q]
set_max_transition 0.02 -clock_path [all_clocks]
