# Timing test case: a clock too fast for any block and a clock-path slew limit no tree meets
create_clock -name core_clk -period 1.0 [get_ports core_clk]
set_clock_uncertainty 0.2 [all_clocks]
set_input_delay 0.2 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 0.2 -clock core_clk [all_outputs]
set_max_transition 0.02 -clock_path [all_clocks]
