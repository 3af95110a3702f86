// Scan test case: two chains of three flops, the middle flop of chain 1 on a clock tied low
module scan_case (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, b0, b1, stuck, d;
  sg13g2_tielo tie (.L_LO(stuck));
  sg13g2_tielo data (.L_LO(d));
  sg13g2_sdfrbpq_1 chain0_0 (.Q(a0), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_1 (.Q(a1), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(a0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_2 (.Q(scan_out[0]), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(a1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_0 (.Q(b0), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_1 (.Q(b1), .CLK(stuck), .D(d), .RESET_B(core_rst_n), .SCD(b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_2 (.Q(scan_out[1]), .CLK(core_clk), .D(d), .RESET_B(core_rst_n), .SCD(b1), .SCE(scan_en));
endmodule
