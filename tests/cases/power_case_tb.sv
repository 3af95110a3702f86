// Power test case bench: the idle window is as busy as the loaded one, so the idle check must fail
`timescale 1ns/1ps
module power_case_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic en = 1'b0;
  wire q;
  power_case dut (.clk(clk), .rst_n(rst_n), .en(en), .q(q));
  always #5 clk = ~clk;
  initial begin
    #22 rst_n = 1'b1;
    en = 1'b1;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    #2000;
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #2000;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("BENCH PASS");
    $finish;
  end
endmodule
