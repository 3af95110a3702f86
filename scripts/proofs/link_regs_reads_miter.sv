// Miter of two copies of the link registers that see different state_data
// outside the cycles of register_state_ready, to show that they read the
// stream-state word only then.
module link_regs_reads_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        request_valid,
  input logic        request_write,
  input logic [11:2] request_addr,
  input logic [31:0] request_wdata,
  input logic        sweep_done,
  input logic        bist_busy,
  input logic        register_grant,
  input logic        register_state_ready,
  input logic [63:0] state_data,
  input logic [63:0] other_state_data,
  input logic        count_committed,
  input logic        count_header_error,
  input logic        count_duplicate,
  input logic        count_beyond,
  input logic        count_length_error,
  input logic        count_rejected,
  input logic        count_found,
  input logic        count_sent,
  input logic        count_lost
);

  typedef struct packed {
    logic        request_taken;
    logic        rbus_rsp_valid;
    logic [7:0]  rbus_rsp_data;
    logic        register_request;
    logic [1:0]  register_op;
    logic [5:0]  register_stream;
    logic [2:0]  register_word;
    logic [31:0] register_head;
    logic [31:0] register_highest;
    logic [7:0]  retry_ticks;
    logic        busy;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  link_regs original (
    .clk, .rst_n, .request_valid, .request_write, .request_addr, .request_wdata,
    .request_taken    (original_out.request_taken),
    .rbus_rsp_valid   (original_out.rbus_rsp_valid),
    .rbus_rsp_data    (original_out.rbus_rsp_data),
    .sweep_done, .bist_busy,
    .register_request (original_out.register_request),
    .register_op      (original_out.register_op),
    .register_stream  (original_out.register_stream),
    .register_word    (original_out.register_word),
    .register_head    (original_out.register_head),
    .register_highest (original_out.register_highest),
    .register_grant, .register_state_ready, .state_data,
    .retry_ticks      (original_out.retry_ticks),
    .count_committed, .count_header_error, .count_duplicate, .count_beyond, .count_length_error,
    .count_rejected, .count_found, .count_sent, .count_lost,
    .busy             (original_out.busy)
  );

  link_regs_mutant mutant (
    .clk, .rst_n, .request_valid, .request_write, .request_addr, .request_wdata,
    .request_taken    (mutant_out.request_taken),
    .rbus_rsp_valid   (mutant_out.rbus_rsp_valid),
    .rbus_rsp_data    (mutant_out.rbus_rsp_data),
    .sweep_done, .bist_busy,
    .register_request (mutant_out.register_request),
    .register_op      (mutant_out.register_op),
    .register_stream  (mutant_out.register_stream),
    .register_word    (mutant_out.register_word),
    .register_head    (mutant_out.register_head),
    .register_highest (mutant_out.register_highest),
    .register_grant, .register_state_ready,
    .state_data       (register_state_ready ? state_data : other_state_data),
    .retry_ticks      (mutant_out.retry_ticks),
    .count_committed, .count_header_error, .count_duplicate, .count_beyond, .count_length_error,
    .count_rejected, .count_found, .count_sent, .count_lost,
    .busy             (mutant_out.busy)
  );

  // Every register
`define LINK_REGS_STATE(copy) { \
    copy.step, copy.request_taken, copy.rbus_rsp_valid, copy.answer_byte, copy.register_word, \
    copy.retry_ticks, copy.restart_head, copy.restart_highest, copy.state_select, copy.restart_stream, \
    copy.read_highest, copy.answer, copy.counter[0], copy.counter[1], copy.counter[2], copy.counter[3], \
    copy.counter[4], copy.counter[5], copy.counter[6], copy.counter[7], copy.counter[8]}

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
      start_equal: assume (`LINK_REGS_STATE(original) == `LINK_REGS_STATE(mutant));
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // Invariants
  always_comb begin
    state_equal: assert (`LINK_REGS_STATE(original) == `LINK_REGS_STATE(mutant));
  end

endmodule
