// Miter of the table arbiter and a mutant of it that changes only when
// state_data is loaded. state_data is compared in the cycles in which the
// partition reads it, every other output in every cycle.
module table_arbiter_read_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        bist_busy,
  input logic        header_read,
  input logic [5:0]  header_stream,
  input logic [2:0]  header_word,
  input logic        commit_request,
  input logic [5:0]  commit_stream,
  input logic [31:0] commit_highest,
  input logic        commit_set_bit,
  input logic [8:0]  commit_position,
  input logic        register_request,
  input logic [1:0]  register_op,
  input logic [5:0]  register_stream,
  input logic [2:0]  register_word,
  input logic [31:0] register_head,
  input logic [31:0] register_highest,
  input logic        scan_request,
  input logic [1:0]  scan_op,
  input logic [5:0]  scan_stream,
  input logic [2:0]  scan_word,
  input logic [31:0] scan_head,
  input logic        scan_clear,
  input logic [63:0] state_rdata
);

  typedef struct packed {
    logic        sweep_done;
    logic        commit_grant;
    logic        register_grant;
    logic        scan_grant;
    logic        header_capture;
    logic        scan_state_ready;
    logic        scan_word_capture;
    logic        register_state_ready;
    logic        restart_write;
    logic [5:0]  restart_stream;
    logic        state_en;
    logic        state_we;
    logic [5:0]  state_addr;
    logic [63:0] state_wdata;
    logic [63:0] state_wmask;
    logic        bitmap_en;
    logic        bitmap_we;
    logic [8:0]  bitmap_addr;
    logic [63:0] bitmap_wdata;
    logic [63:0] bitmap_wmask;
  } outputs_t;

  outputs_t    original_out;
  outputs_t    mutant_out;
  logic [63:0] original_state_data;
  logic [63:0] mutant_state_data;

  table_arbiter original (
    .clk, .rst_n, .bist_busy,
    .sweep_done           (original_out.sweep_done),
    .header_read, .header_stream, .header_word,
    .commit_request, .commit_stream, .commit_highest, .commit_set_bit, .commit_position,
    .commit_grant         (original_out.commit_grant),
    .register_request, .register_op, .register_stream, .register_word, .register_head, .register_highest,
    .register_grant       (original_out.register_grant),
    .scan_request, .scan_op, .scan_stream, .scan_word, .scan_head, .scan_clear,
    .scan_grant           (original_out.scan_grant),
    .state_data           (original_state_data),
    .header_capture       (original_out.header_capture),
    .scan_state_ready     (original_out.scan_state_ready),
    .scan_word_capture    (original_out.scan_word_capture),
    .register_state_ready (original_out.register_state_ready),
    .restart_write        (original_out.restart_write),
    .restart_stream       (original_out.restart_stream),
    .state_en             (original_out.state_en),
    .state_we             (original_out.state_we),
    .state_addr           (original_out.state_addr),
    .state_wdata          (original_out.state_wdata),
    .state_wmask          (original_out.state_wmask),
    .state_rdata,
    .bitmap_en            (original_out.bitmap_en),
    .bitmap_we            (original_out.bitmap_we),
    .bitmap_addr          (original_out.bitmap_addr),
    .bitmap_wdata         (original_out.bitmap_wdata),
    .bitmap_wmask         (original_out.bitmap_wmask)
  );

  table_arbiter_mutant mutant (
    .clk, .rst_n, .bist_busy,
    .sweep_done           (mutant_out.sweep_done),
    .header_read, .header_stream, .header_word,
    .commit_request, .commit_stream, .commit_highest, .commit_set_bit, .commit_position,
    .commit_grant         (mutant_out.commit_grant),
    .register_request, .register_op, .register_stream, .register_word, .register_head, .register_highest,
    .register_grant       (mutant_out.register_grant),
    .scan_request, .scan_op, .scan_stream, .scan_word, .scan_head, .scan_clear,
    .scan_grant           (mutant_out.scan_grant),
    .state_data           (mutant_state_data),
    .header_capture       (mutant_out.header_capture),
    .scan_state_ready     (mutant_out.scan_state_ready),
    .scan_word_capture    (mutant_out.scan_word_capture),
    .register_state_ready (mutant_out.register_state_ready),
    .restart_write        (mutant_out.restart_write),
    .restart_stream       (mutant_out.restart_stream),
    .state_en             (mutant_out.state_en),
    .state_we             (mutant_out.state_we),
    .state_addr           (mutant_out.state_addr),
    .state_wdata          (mutant_out.state_wdata),
    .state_wmask          (mutant_out.state_wmask),
    .state_rdata,
    .bitmap_en            (mutant_out.bitmap_en),
    .bitmap_we            (mutant_out.bitmap_we),
    .bitmap_addr          (mutant_out.bitmap_addr),
    .bitmap_wdata         (mutant_out.bitmap_wdata),
    .bitmap_wmask         (mutant_out.bitmap_wmask)
  );

  // Every register but state_data
`define TABLE_ARBITER_STATE(copy) { \
    copy.sweep_count, copy.sweep_done, copy.register_wait, copy.header_pending, copy.scan_state_pending, \
    copy.register_pending, copy.scan_word_capture, copy.scan_state_ready, copy.register_state_ready}

  // Cycles in which the partition reads state_data
  // arrival reads it in its compare stage, the cycle after header_capture,
  // the gap scanner while scan_state_ready is high and link_regs while
  // register_state_ready is high (the reader proofs show no other read).
  logic compare_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 1'b0;
    end else begin
      compare_stage <= original_out.header_capture;
    end
  end

  // Both copies start from one arbitrary state, state_data included.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // That state is reset, or the state at the end of a sweep with nothing
  // asked during it, which is reached from reset and lets a short base case
  // see the arbiter open.
  always_comb begin
    if (first) begin
      reset_or_swept: assume (!rst_n ||
                              ((original.sweep_count == 9'd0) && original.sweep_done &&
                               (original.register_wait == 2'd0) && !original.header_pending &&
                               !original.scan_state_pending && !original.register_pending &&
                               !original.scan_word_capture && !original.scan_state_ready &&
                               !original.register_state_ready && !compare_stage));
      start_equal: assume ((`TABLE_ARBITER_STATE(original) == `TABLE_ARBITER_STATE(mutant)) &&
                           (original_state_data == mutant_state_data));
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // state_data in the cycles in which it is read
  always_comb begin
    if (compare_stage || original_out.scan_state_ready || original_out.register_state_ready) begin
      read_equal: assert (original_state_data == mutant_state_data);
    end
  end

  // Invariants
  always_comb begin
    state_equal: assert (`TABLE_ARBITER_STATE(original) == `TABLE_ARBITER_STATE(mutant));
  end

endmodule
