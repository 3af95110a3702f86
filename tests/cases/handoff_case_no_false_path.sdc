# Hand-off SDC test case for power_case, the hand-off's side: handoff_case.sdc with its false path left out
create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 1.0 -clock clk [get_ports {rst_n en}]
set_output_delay 1.0 -clock clk [get_ports q]
