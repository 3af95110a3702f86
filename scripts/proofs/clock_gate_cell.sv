// Model of the kit's scan-enabled clock gate for the proofs that run with
// gated clocks: the enable is latched while the clock is low, and the gated
// clock is the clock while the latched enable is high.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
