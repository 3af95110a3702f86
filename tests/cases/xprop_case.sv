// X-propagation test case: busy is reset, ack comes from a register without one and stays unknown
module xprop_case (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack,
  output logic busy
);
  logic pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy <= 1'b0;
    else busy <= req;

  always_ff @(posedge clk)
    pending <= pending & ~req;

  assign ack = pending;
endmodule
