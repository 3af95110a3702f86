// Order of the table arbiter's grants, as the Cordonbleu-RUDP specification,
// section Decisions, and the Cordonbleu-RUDP interface, section Requests that
// meet, give it: a header read first, then a commit, then a register
// operation, then the scanner; a register operation that has waited three
// cycles goes ahead of commits, but not of a header read. One grant a cycle,
// and none while the sweep or the memory test holds the macros.
//
// The arbiter checked is table_arbiter_mutant, the copy that mutant_proof.py
// builds: the RTL unchanged for the proof, or with a mutation for the
// check's bad case.
module table_arbiter_order (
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

  logic sweep_done;
  logic commit_grant;
  logic register_grant;
  logic scan_grant;

  table_arbiter_mutant arbiter (
    .clk, .rst_n, .bist_busy, .sweep_done,
    .header_read, .header_stream, .header_word,
    .commit_request, .commit_stream, .commit_highest, .commit_set_bit, .commit_position, .commit_grant,
    .register_request, .register_op, .register_stream, .register_word, .register_head, .register_highest,
    .register_grant,
    .scan_request, .scan_op, .scan_stream, .scan_word, .scan_head, .scan_clear, .scan_grant,
    .state_data (), .header_capture (), .scan_state_ready (), .scan_word_capture (), .register_state_ready (),
    .restart_write (), .restart_stream (),
    .state_en (), .state_we (), .state_addr (), .state_wdata (), .state_wmask (), .state_rdata,
    .bitmap_en (), .bitmap_we (), .bitmap_addr (), .bitmap_wdata (), .bitmap_wmask ()
  );

  // Cycles that the pending register operation has waited so far
  logic [2:0] waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= 3'd0;
    end else if (!register_request || register_grant) begin
      waited <= 3'd0;
    end else if (waited != 3'd7) begin
      waited <= waited + 3'd1;
    end
  end

  logic open;

  assign open = sweep_done && !bist_busy;

  // Start from reset, or from the state at the end of a sweep with nothing
  // asked during it, which is reached from reset and lets a short base case
  // see the arbiter open.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_or_swept: assume (!rst_n ||
                              ((arbiter.sweep_count == 9'd0) && arbiter.sweep_done && (arbiter.register_wait == 2'd0) &&
                               !arbiter.header_pending && !arbiter.scan_state_pending && !arbiter.register_pending &&
                               !arbiter.scan_word_capture && !arbiter.scan_state_ready &&
                               !arbiter.register_state_ready && (waited == 3'd0)));
    end
  end

  // The arbiter counts the same wait, up to three
  always_comb begin
    if (waited >= 3'd3) begin
      wait_counted: assert (arbiter.register_wait == 2'd3);
    end else begin
      wait_counted_low: assert (arbiter.register_wait == waited[1:0]);
    end
  end

  always_comb begin
    one_grant: assert ({1'b0, commit_grant} + {1'b0, register_grant} + {1'b0, scan_grant} <= 2'd1);
    if (!open) begin
      closed: assert (!commit_grant && !register_grant && !scan_grant);
    end
    if (open && header_read) begin
      header_first: assert (!commit_grant && !register_grant && !scan_grant);
    end
    if (open && !header_read && commit_request && (!register_request || (waited < 3'd3))) begin
      commit_second: assert (commit_grant);
    end
    if (open && !header_read && register_request && (!commit_request || (waited >= 3'd3))) begin
      register_third: assert (register_grant);
    end
    if (open && !header_read && !commit_request && !register_request && scan_request) begin
      scanner_last: assert (scan_grant);
    end
    if (commit_grant) begin
      commit_asked: assert (commit_request);
    end
    if (register_grant) begin
      register_asked: assert (register_request);
    end
    if (scan_grant) begin
      scan_asked: assert (scan_request);
    end
  end

endmodule
