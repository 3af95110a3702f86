// Miter of the link registers and a mutant of their restart
module link_regs_miter (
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
    .register_grant, .register_state_ready, .state_data,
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

`define LINK_REGS_STATE_BUT_WORD(copy) { \
    copy.step, copy.request_taken, copy.rbus_rsp_valid, copy.answer_byte, \
    copy.retry_ticks, copy.restart_head, copy.restart_highest, copy.state_select, copy.restart_stream, \
    copy.read_highest, copy.answer, copy.counter[0], copy.counter[1], copy.counter[2], copy.counter[3], \
    copy.counter[4], copy.counter[5], copy.counter[6], copy.counter[7], copy.counter[8]}

  localparam logic [2:0] RESTART_CLEAR = 3'd3;
  localparam logic [2:0] RESTART_STATE = 3'd4;
  localparam logic [1:0] CLEAR_WORD    = 2'd1;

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

  // BIST and the core reset after it
  // Memory BIST can leave a RESTART in RESTART_CLEAR with register_word
  // short of word 7. The Cordonbleu-RUDP interface (Requests that meet) and
  // integration notes (Memory BIST) ask for a core reset after BIST, before
  // functional use, so no RESTART is taken between BIST and that reset.
  localparam logic [9:0] RESTART = 10'h003;

  logic bist_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_seen <= 1'b0;
    else if (bist_busy)
      bist_seen <= 1'b1;
  end

  always_comb begin
    if (bist_seen || bist_busy) begin
      no_restart_after_bist: assume (!(request_valid && request_write && request_addr == RESTART));
    end
  end

  // Outputs in every cycle
  // The table arbiter enables the bitmap port at register_word only for a
  // register request that clears a word, so the word is compared then.
  always_comb begin
    outputs_equal: assert (original_out.request_taken == mutant_out.request_taken &&
                           original_out.rbus_rsp_valid == mutant_out.rbus_rsp_valid &&
                           original_out.rbus_rsp_data == mutant_out.rbus_rsp_data &&
                           original_out.register_request == mutant_out.register_request &&
                           original_out.register_op == mutant_out.register_op &&
                           original_out.register_stream == mutant_out.register_stream &&
                           original_out.register_head == mutant_out.register_head &&
                           original_out.register_highest == mutant_out.register_highest &&
                           original_out.retry_ticks == mutant_out.retry_ticks &&
                           original_out.busy == mutant_out.busy &&
                           (!(original_out.register_request && original_out.register_op == CLEAR_WORD) ||
                            original_out.register_word == mutant_out.register_word));
  end

  // Invariants
  // The mutant clears register_word on a write to any register but RESTART
  // and keeps it on a write to RESTART. Both are the same until BIST, as
  // register_word is zero outside RESTART_CLEAR, which it leaves by wrapping
  // past word 7. After BIST no restart is taken, so the word is never read.
  always_comb begin
    state_equal: assert (`LINK_REGS_STATE_BUT_WORD(original) == `LINK_REGS_STATE_BUT_WORD(mutant));
    if (!bist_seen) begin
      word_equal: assert (original.register_word == mutant.register_word);
      if (original.step != RESTART_CLEAR) begin
        word_idle: assert (original.register_word == 3'd0);
      end
    end else begin
      no_restart: assert (original.step != RESTART_CLEAR && original.step != RESTART_STATE);
    end
  end

endmodule
