// Reset synchronizers, the synchronized mbist_en and the top's root clock gates.
// Each gate opens while its unit has work or a neighbour wakes it, and every
// gate is open during reset and memory BIST.
module clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       mbist_en,

  output logic       core_reset_n,
  output logic       reg_reset_n,
  output logic       port_reset_n,
  output logic       mbist_sync,

  input  logic [3:0] wake,
  output logic [3:0] gated_clk
);

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Either reset, released on reg_clk, for the register port's request
  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n & reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_reset_n)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_mbist_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (mbist_en),
    .q     (mbist_sync)
  );

  // Root gates: link ports, host writer, NACK path, register fabric. They
  // stay open during reset, so every register behind them sees clock edges
  // while its reset is low, also where reset is low from the first instant.
  for (genvar g = 0; g < 4; g++) begin : g_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (wake[g] | mbist_sync | ~core_reset_n),
      .test_enable (test_mode),
      .gated_clk   (gated_clk[g])
    );
  end

endmodule
