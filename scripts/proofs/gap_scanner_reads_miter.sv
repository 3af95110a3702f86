// Miter of two copies of the gap scanner that see different state_data
// outside the cycles of scan_state_ready, to show that the scanner reads the
// stream-state word only then.
module gap_scanner_reads_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        scan_grant,
  input logic        scan_state_ready,
  input logic [63:0] state_data,
  input logic [63:0] other_state_data,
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
    .scan_grant, .scan_state_ready,
    .state_data   (scan_state_ready ? state_data : other_state_data),
    .scan_word_capture, .bitmap_rdata,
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

  // Every register
`define SCANNER_STATE(copy) { \
    copy.phase, copy.after_flush, copy.stream, copy.cancelled, copy.visit_work, copy.quiet_count, \
    copy.write_pending, copy.event_valid, copy.word, copy.end_bit, copy.limit_word, copy.search_mask, \
    copy.visit_empty, copy.word_high, copy.next_high, copy.head_offset, copy.position, copy.limit_offset, \
    copy.head_phase, copy.run_open, copy.run_first, copy.run_first_value, copy.write_head, copy.write_clear, \
    copy.write_word, copy.event_value, copy.event_count, copy.event_run, copy.event_head, copy.result_gap, \
    copy.result_end, copy.result_limit, copy.result_gap_bit, copy.result_end_bit, copy.result_last_bit}

  // Reset in the first cycle
  // Both copies start from one arbitrary state.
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
  always_comb begin
    state_equal: assert (`SCANNER_STATE(original) == `SCANNER_STATE(mutant));
  end

endmodule
