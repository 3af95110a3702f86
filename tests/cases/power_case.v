// Power test case: one flop that toggles while en is high
module power_case (clk, rst_n, en, q);
  input clk;
  input rst_n;
  input en;
  output q;
  wire d;
  sg13g2_xor2_1 toggle (.A(q), .B(en), .X(d));
  sg13g2_dfrbpq_1 state (.Q(q), .CLK(clk), .D(d), .RESET_B(rst_n));
endmodule
