// Miter of two copies of the arrival unit that see different state_data
// outside its compare stage, to show that it reads the stream-state word only
// then. One link_rx, driven by the original copy and by the restarts that
// both copies see, feeds both, so the header words, their timing and the
// restarts that they meet are those of the partition. header_capture follows
// the table arbiter: the read of a header is granted in the cycle of
// header_read, since link_rx takes words only while the tables are open, and
// header_capture is high in the cycle after.
module arrival_reads_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        awake,
  input logic [31:0] link_tdata,
  input logic        link_tvalid,
  input logic        link_tlast,
  input logic        payload_room,
  input logic        end_room,
  input logic [63:0] state_data,
  input logic [63:0] other_state_data,
  input logic [63:0] bitmap_rdata,
  input logic        verdict_valid,
  input logic        verdict_ok,
  input logic        restart_write,
  input logic [5:0]  restart_stream,
  input logic        commit_grant
);

  typedef struct packed {
    logic        decision;
    logic        packet_accept;
    logic        packet_entry;
    logic        queue_full;
    logic        commit_request;
    logic [5:0]  commit_stream;
    logic [31:0] commit_highest;
    logic        commit_set_bit;
    logic [8:0]  commit_position;
    logic        count_committed;
    logic        count_duplicate;
    logic        count_beyond;
    logic        count_rejected;
    logic        changed;
    logic        busy;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  // Shared link input
  logic        header_read;
  logic        header_waiting;
  logic        header_cancelled;
  logic [5:0]  header_stream;
  logic [31:0] header_seq;
  logic        header_end;
  logic        header_good;
  logic        packet_end;
  logic        packet_length_ok;

  link_rx rx (
    .clk, .rst_n, .enable, .awake, .link_tdata, .link_tvalid, .link_tlast,
    .link_tready        (),
    .restart_write, .restart_stream,
    .header_read, .header_stream, .header_waiting, .header_cancelled, .header_seq, .header_end, .header_good,
    .packet_accept      (original_out.packet_accept),
    .packet_entry       (original_out.packet_entry),
    .queue_full         (original_out.queue_full),
    .packet_end, .packet_length_ok,
    .record_stream      (), .record_offset (), .record_length (),
    .payload_write      (), .payload_data (), .payload_end (), .payload_abort (),
    .payload_room, .end_room,
    .count_header_error (), .count_length_error (),
    .busy               ()
  );

  // Header read and its compare stage
  logic header_capture;
  logic compare_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_capture <= 1'b0;
      compare_stage  <= 1'b0;
    end else begin
      header_capture <= enable && header_read;
      compare_stage  <= header_capture;
    end
  end

`define ARRIVAL_PORTS(out) \
    .clk, .rst_n, \
    .header_read, .header_waiting, .header_cancelled, .header_stream, .header_seq, .header_end, \
    .header_good, .header_capture, .bitmap_rdata, \
    .decision (out.decision), .packet_accept (out.packet_accept), .packet_entry (out.packet_entry), \
    .packet_end, .packet_length_ok, .queue_full (out.queue_full), \
    .verdict_valid, .verdict_ok, .restart_write, .restart_stream, \
    .commit_request (out.commit_request), .commit_stream (out.commit_stream), \
    .commit_highest (out.commit_highest), .commit_set_bit (out.commit_set_bit), \
    .commit_position (out.commit_position), .commit_grant, \
    .count_committed (out.count_committed), .count_duplicate (out.count_duplicate), \
    .count_beyond (out.count_beyond), .count_rejected (out.count_rejected), \
    .changed (out.changed), .busy (out.busy)

  arrival original (
    `ARRIVAL_PORTS(original_out),
    .state_data
  );

  arrival_mutant mutant (
    `ARRIVAL_PORTS(mutant_out),
    .state_data (compare_stage ? state_data : other_state_data)
  );

  // Every register but current_highest
`define ARRIVAL_STATE(copy) { \
    copy.entry_valid, copy.entry_record, copy.entry_set_bit, copy.entry_cancelled, \
    copy.entry_stream[0], copy.entry_stream[1], copy.entry_stream[2], copy.entry_stream[3], \
    copy.entry_seq[0], copy.entry_seq[1], copy.entry_seq[2], copy.entry_seq[3], \
    copy.entry_highest[0], copy.entry_highest[1], copy.entry_highest[2], copy.entry_highest[3], \
    copy.last_valid, copy.last_set_bit, copy.last_stream, copy.last_seq, copy.last_highest, \
    copy.current_stream, copy.current_seq, copy.current_cancelled, copy.header_open, copy.compare_stage, \
    copy.bitmap_word, copy.window_ready, copy.window_old, copy.window_in, copy.window_duplicate, \
    copy.window_highest, copy.early_cancelled, copy.decision, copy.packet_accept, copy.packet_entry, \
    copy.count_committed, copy.count_duplicate, copy.count_beyond, copy.count_rejected, copy.changed, \
    copy.verdict_bits, copy.verdict_count}

  // Reset in the first cycle
  // Both copies start from one arbitrary state, current_highest included.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
      start_equal: assume ((`ARRIVAL_STATE(original) == `ARRIVAL_STATE(mutant)) &&
                           (original.current_highest == mutant.current_highest));
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // Invariants
  // current_highest, loaded at each header's last word, is used only once
  // the packet is entered, which needs a good header. A good header's last
  // word (header_index 3 of link_rx) never comes before the compare stage of
  // its read, because the read is word 1 and link_rx takes at most one word
  // a cycle; from the compare stage on the arrival holds the window test in
  // its window registers. header_index is 0 in a packet's body.
  always_comb begin
    state_equal: assert (`ARRIVAL_STATE(original) == `ARRIVAL_STATE(mutant));
    if (original_out.packet_entry) begin
      entered_highest: assert (original.current_highest == mutant.current_highest);
    end
    if (rx.in_body) begin
      body_index: assert (rx.header_index == 2'd0);
    end
    if (!rx.in_body && (rx.header_index == 2'd2)) begin
      read_issued: assert (original.header_open && (header_capture || compare_stage || original.window_ready));
    end
    if (!rx.in_body && (rx.header_index == 2'd3)) begin
      read_compared: assert (original.header_open && (compare_stage || original.window_ready));
    end
  end

endmodule
