# rudp_top ports and crossings, common to every mode

source /opt/signoff/sdc.tcl

# Board
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Link streams, MACs beside the west edge
set link_inputs [get_ports {link*_tdata[*] link*_tvalid link*_tlast}]
set_input_delay {*}$core_outside -max 3.5 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports link*_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports link*_tready]

# NACK stream
set nack_outputs [get_ports {nack_tdata[*] nack_tvalid nack_tlast nack_tdest[*]}]
set_output_delay {*}$core_outside -max 3.5 $nack_outputs
set_output_delay {*}$core_outside -min 0.0 $nack_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports nack_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports nack_tready]

# Host AXI4 write master, fabric across the die
set host_inputs [get_ports {host_awready host_wready host_bid[*] host_bresp[*] host_bvalid}]
set host_outputs [get_ports {host_awaddr[*] host_awid[*] host_awvalid host_wdata[*] host_wstrb[*] host_wlast host_wvalid host_bready}]
set_input_delay {*}$core_outside -max 4.8 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 4.8 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_outside -max 20.0 $cfg_inputs
set_input_delay {*}$reg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$reg_outside -max 20.0 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs

# Test ports
# Chains 0 to 18 shift on core_clk and chain 19 on reg_clk.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} { lappend core_chains $chain }
set core_test_inputs [get_ports [lmap chain $core_chains { format "scan_in\[%d\]" $chain }]]
set core_test_outputs [get_ports [concat [lmap chain $core_chains { format "scan_out\[%d\]" $chain }] mbist_done mbist_fail]]
set_input_delay {*}$core_outside -max 4.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 4.0 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$reg_outside -max 4.0 [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[19]}]

# Crossings between core_clk and reg_clk
# The clocks are asynchronous. Every crossing is a synchronizer input or data
# that the four-phase handshake holds stable until it is sampled, so each is
# bounded raw to one core_clk period rather than timed against an edge.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Resets
# Both resets assert asynchronously and are released by a synchronizer in
# their own domain, or reach every flop directly in test mode, so the ports
# carry no clock. They are bounded to one period of their domain instead.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Memory BIST start
# mbist_en is asynchronous and goes straight into its core_clk synchronizer,
# so the path is bounded like a crossing.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports mbist_en]
# The asynchronous start has no hold relation to core_clk.
set_false_path -hold -from [get_ports mbist_en]
