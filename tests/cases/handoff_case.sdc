# Hand-off SDC test case for power_case, the project's side: one false path
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {rst_n en}]
set_output_delay 1.0 -clock clk [get_ports q]
# The bench releases the reset with the clock stopped, so the reset path is not timed.
set_false_path -from [get_ports rst_n]
