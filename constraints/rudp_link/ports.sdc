# Drivers, loads and port budgets of rudp_link, shared by every mode

# The partition's timing views are written without the driver, which the model would otherwise
# count into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# design rules
# The SRAMs' pins allow 1.0 ns of slew, so the whole partition is held to that.
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# Port budgets are shares of the period counted from the mean clock arrival at the registers.
#
# link_ faces the MAC across the top's west edge. The top's link ports have 3.5 ns of external delay
# (40% of 8.695 ns), and the top adds only its port buffer and a short wire to reach the partition
# pin, so the outside gets 45% (3.91 ns) and the partition's own skid register keeps 55%.
#
# pkt_, word_, verdict_, range_, rbus_ and mbist_ are registered on both sides of the boundary. A path
# runs from a register in the top's link_port through the strip along the partitions' east edges
# (up to about 1.4 mm for u_link0) to a register next to the partition's east pins. The top needs
# clock-to-output, that wire with repeaters and its share of the uncertainty, so it gets 60% (5.22 ns)
# and the partition keeps 40% (3.48 ns) from its pin to or from the boundary register. The top's
# constraints use the mirror figures: output delay 40% at a partition input, input delay 40% at an
# output. core_rst_n is released by a top register in the same way.
#
# Scan ports meet the top's test pins through buffers only, and share the period equally.
#
# The -min delays are 0, the strictest hold case for a register that the top drives directly, except
# on the link inputs. Those come from the top's ports through one buffer, with no top register, and
# the top's tree reaches a partition's registers up to its skew bound (0.15 ns) away from the top's
# mean, so a link input gets that and 0.05 ns more as hold margin. Flat timing missed hold by
# 0.056 ns on link2_tdata[21] without it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set link_share 0.45
set link_hold_margin 0.20
set boundary_share 0.60
set scan_share 0.50

# link interface
set link_inputs [get_ports {link_tdata[*] link_tvalid link_tlast}]
set_input_delay {*}$outside -max [expr {$link_share * $core_period}] $link_inputs
set_input_delay {*}$outside -min [expr {-$link_hold_margin}] $link_inputs
set_output_delay {*}$outside -max [expr {$link_share * $core_period}] [get_ports link_tready]
set_output_delay {*}$outside -min 0.0 [get_ports link_tready]

# boundary groups toward the top
set boundary_inputs [get_ports {core_rst_n pkt_ready word_ready verdict_valid verdict_ok range_ready
    rbus_req_valid rbus_req_data[*] mbist_start}]
set boundary_outputs [get_ports {pkt_valid pkt_stream[*] pkt_offset[*] pkt_length[*]
    word_valid word_data[*] word_last word_abort range_valid range_data[*] range_last
    rbus_rsp_valid rbus_rsp_data[*] mbist_done mbist_fail}]
set_input_delay {*}$outside -max [expr {$boundary_share * $core_period}] $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max [expr {$boundary_share * $core_period}] $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# scan chains
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

