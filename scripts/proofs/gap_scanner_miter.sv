// Miter of the gap scanner and a mutant of it that changes result_last_bit
module gap_scanner_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        scan_grant,
  input logic        scan_state_ready,
  input logic [63:0] state_data,
  input logic        scan_word_capture,
  input logic [63:0] bitmap_rdata,
  input logic        restart_write,
  input logic [5:0]  restart_stream,
  input logic        outside_change,
  input logic        event_ready
);

  typedef struct packed {
    logic        scan_request;
    logic [1:0]  scan_op;
    logic [5:0]  scan_stream;
    logic [2:0]  scan_word;
    logic [31:0] scan_head;
    logic        scan_clear;
    logic        event_valid;
    logic [5:0]  event_stream;
    logic [31:0] event_value;
    logic [9:0]  event_count;
    logic        event_run;
    logic        event_head;
    logic        quiet;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  gap_scanner original (
    .clk, .rst_n, .enable,
    .scan_request (original_out.scan_request),
    .scan_op      (original_out.scan_op),
    .scan_stream  (original_out.scan_stream),
    .scan_word    (original_out.scan_word),
    .scan_head    (original_out.scan_head),
    .scan_clear   (original_out.scan_clear),
    .scan_grant, .scan_state_ready, .state_data, .scan_word_capture, .bitmap_rdata,
    .restart_write, .restart_stream, .outside_change,
    .event_valid  (original_out.event_valid),
    .event_ready,
    .event_stream (original_out.event_stream),
    .event_value  (original_out.event_value),
    .event_count  (original_out.event_count),
    .event_run    (original_out.event_run),
    .event_head   (original_out.event_head),
    .quiet        (original_out.quiet)
  );

  gap_scanner_mutant mutant (
    .clk, .rst_n, .enable,
    .scan_request (mutant_out.scan_request),
    .scan_op      (mutant_out.scan_op),
    .scan_stream  (mutant_out.scan_stream),
    .scan_word    (mutant_out.scan_word),
    .scan_head    (mutant_out.scan_head),
    .scan_clear   (mutant_out.scan_clear),
    .scan_grant, .scan_state_ready, .state_data, .scan_word_capture, .bitmap_rdata,
    .restart_write, .restart_stream, .outside_change,
    .event_valid  (mutant_out.event_valid),
    .event_ready,
    .event_stream (mutant_out.event_stream),
    .event_value  (mutant_out.event_value),
    .event_count  (mutant_out.event_count),
    .event_run    (mutant_out.event_run),
    .event_head   (mutant_out.event_head),
    .quiet        (mutant_out.quiet)
  );

  // Every register but result_last_bit
`define SCANNER_STATE(copy) { \
    copy.phase, copy.after_flush, copy.stream, copy.cancelled, copy.visit_work, copy.quiet_count, \
    copy.write_pending, copy.event_valid, copy.word, copy.end_bit, copy.limit_word, copy.search_mask, \
    copy.visit_empty, copy.word_high, copy.next_high, copy.head_offset, copy.position, copy.limit_offset, \
    copy.head_phase, copy.run_open, copy.run_first, copy.run_first_value, copy.write_head, copy.write_clear, \
    copy.write_word, copy.event_value, copy.event_count, copy.event_run, copy.event_head, copy.result_gap, \
    copy.result_end, copy.result_limit, copy.result_gap_bit, copy.result_end_bit}

  // Phases, in the order of phase_t
  localparam logic [2:0] STATE_READ = 3'd0;
  localparam logic [2:0] WORD_READ  = 3'd3;
  localparam logic [2:0] WORD_WAIT  = 3'd4;
  localparam logic [2:0] SEARCH     = 3'd5;
  localparam logic [2:0] DECIDE     = 3'd6;
  localparam logic [2:0] FLUSH      = 3'd7;

  // Reset in the first cycle
  // Both copies start from one arbitrary state. result_last_bit may start
  // different in each.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
      start_equal: assume (`SCANNER_STATE(original) == `SCANNER_STATE(mutant));
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // Invariants
  // The copies differ only in result_last_bit, which is read in DECIDE
  // alone. The mutant takes end_bit in the cycle before SEARCH, where it
  // already holds the value that the original takes in SEARCH. That cycle
  // is WORD_WAIT or FLUSH, and neither the word of position nor
  // limit_offset has moved since the cycle before it. A flush never leads
  // to DECIDE, which thus always follows SEARCH.
  always_comb begin
    state_equal: assert (`SCANNER_STATE(original) == `SCANNER_STATE(mutant));
    flush_target: assert (original.after_flush inside {STATE_READ, WORD_READ, SEARCH});
    if (original.phase == DECIDE) begin
      decide_last_bit: assert (mutant.result_last_bit == original.result_last_bit);
    end
    if (original.phase == SEARCH) begin
      search_last_bit: assert (mutant.result_last_bit == original.end_bit);
    end
    if (original.phase == WORD_WAIT) begin
      wait_end_bit: assert (original.end_bit == original.end_here);
    end
    if ((original.phase == FLUSH) && (original.after_flush == SEARCH)) begin
      flush_end_bit: assert (original.end_bit == original.end_here);
    end
  end

endmodule
