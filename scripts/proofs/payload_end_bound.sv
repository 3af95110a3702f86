// Bound on the payload path's queue of packet ends in the top: at most seven
// ends wait, never eight (mutant 101 of the partition changes the outputs only
// with eight waiting).
//
// One partition and the top's link port that takes its records and words,
// each behind its own root clock gate, as in rudp_top. The partition's table
// arbiter, gap scanner, pending ranges, link registers, memory BIST and
// macros are cut by the proof's script: their outputs are free in every cycle,
// which covers every behaviour that they can have. The descriptor table and
// the host writer are left out, under two assumptions taken from their RTL:
// - a check returns only for a lookup that the link port has had granted and
//   not yet seen answered (descriptor_table starts the read in the cycle of
//   the grant, and host_writer's check follows it by two registers, while
//   the port holds lookup_busy until the check);
// - a beat is taken only while the port offers it (host_writer's beat_take
//   is its grant, which is one of the requests beat_valid & room).
// Every other input is free in every cycle. The clock runs from the proof's
// global clock, one edge every two steps; resets come through the top's
// reset synchronizer from a free pin, low in the first step.
module payload_end_bound (
  input logic        rst_pin_n,
  input logic [31:0] link_tdata,
  input logic        link_tvalid,
  input logic        link_tlast,
  input logic        range_ready,
  input logic        rbus_req_valid,
  input logic [7:0]  rbus_req_data,
  input logic        mbist_en,
  input logic        mbist_start,
  input logic        mbist_sync,
  input logic        other_wake,
  input logic        lookup_grant,
  input logic        check_valid,
  input logic        check_ok,
  input logic [35:0] check_page,
  input logic        beat_take,
  input logic [5:0]  busy_stream
);

  // Clock and reset
  (* gclk *) logic global_clock;
  logic core_clk = 1'b0;
  logic first = 1'b1;
  logic core_reset_n;

  always_ff @(posedge global_clock) begin
    core_clk <= !core_clk;
    first    <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_pin_n);
    end
  end

  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  // Partition and link port
  logic        pkt_valid;
  logic        pkt_ready;
  logic [5:0]  pkt_stream;
  logic [31:0] pkt_offset;
  logic [10:0] pkt_length;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_abort;
  logic        verdict_valid;
  logic        verdict_ok;
  logic        beat_valid;
  logic        port_active;
  logic        link_clk;

  rudp_link u_link (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_tdata     (link_tdata),
    .link_tvalid    (link_tvalid),
    .link_tlast     (link_tlast),
    .link_tready    (),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_stream     (pkt_stream),
    .pkt_offset     (pkt_offset),
    .pkt_length     (pkt_length),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_abort     (word_abort),
    .verdict_valid  (verdict_valid),
    .verdict_ok     (verdict_ok),
    .range_valid    (),
    .range_ready    (range_ready),
    .range_data     (),
    .range_last     (),
    .rbus_req_valid (rbus_req_valid),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (),
    .rbus_rsp_data  (),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (),
    .mbist_fail     (),
    .scan_in        (4'd0),
    .scan_out       (),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // The link ports' root gate of clock_reset, with wake[0] of rudp_top: this
  // link's terms, and the other links' and the descriptor table's as one free
  // input.
  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (pkt_valid | word_valid | port_active | other_wake | mbist_sync | ~core_reset_n),
    .test_enable (1'b0),
    .gated_clk   (link_clk)
  );

  link_port u_port (
    .clk           (link_clk),
    .rst_n         (core_reset_n),
    .test_mode     (1'b0),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_stream    (pkt_stream),
    .pkt_offset    (pkt_offset),
    .pkt_length    (pkt_length),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_abort    (word_abort),
    .verdict_valid (verdict_valid),
    .verdict_ok    (verdict_ok),
    .lookup_valid  (),
    .lookup_stream (),
    .lookup_offset (),
    .lookup_length (),
    .lookup_grant  (lookup_grant),
    .check_valid   (check_valid),
    .check_ok      (check_ok),
    .check_page    (check_page),
    .beat_valid    (beat_valid),
    .slot_words    (),
    .beat_slot     (),
    .beat_lanes    (),
    .beat_address  (),
    .beat_stream   (),
    .beat_take     (beat_take),
    .busy_stream   (busy_stream),
    .busy          (),
    .active        (port_active)
  );

  // The two assumptions on the left-out units
  always_comb begin
    check_after_grant: assume (!check_valid || u_port.lookup_busy);
    take_offered: assume (!beat_take || beat_valid);
  end

  // The bound
  always_comb begin
    ends_below_eight: assert (u_link.u_payload_path.end_count != 4'd8);
  end

  // Lemmas
  // Every accepted packet has one record and one end. Its record waits in
  // the payload path (RQ) and then in a port entry; its verdict is looked up
  // from the entry, sent back and taken when its commit entry leaves. Counted
  // in two ways, the records whose verdict has not been taken and the records
  // whose last word has not reached the port give two equations. With at
  // most four commit entries, one packet in progress and two port entries,
  // the ends that wait number at most seven.
  logic [3:0] records_queued;     // RQ: in the payload path's queue and output register
  logic [3:0] entries_unfilled;   // port entries still taking words
  logic [3:0] entries_unlooked;   // port entries without a verdict
  logic [3:0] commits_recorded;   // commit entries of accepted packets
  logic [3:0] in_progress;        // the accepted packet being received, its record pushed
  logic [3:0] end_unwritten;      // the same, its end not yet written
  logic [3:0] lasts_held;         // popped ends on their way to the port
  logic [3:0] verdict_sent;

  always_comb begin
    records_queued = {1'b0, u_link.u_payload_path.queue_count} + {3'd0, u_link.u_payload_path.pkt_valid};
    entries_unfilled = '0;
    entries_unlooked = '0;
    for (int e = 0; e < 2; e++) begin
      entries_unfilled += {3'd0, u_port.entry_valid[e] & ~u_port.entry_filled[e]};
      entries_unlooked += {3'd0, u_port.entry_valid[e] & ~u_port.entry_looked[e]};
    end
    commits_recorded = '0;
    for (int i = 0; i < 4; i++) begin
      commits_recorded += {3'd0, u_link.u_arrival.entry_valid[i] & u_link.u_arrival.entry_record[i]};
    end
    in_progress = {3'd0, u_link.u_arrival.packet_accept & ~u_link.u_arrival.decision};
    end_unwritten = {3'd0, u_link.u_arrival.packet_accept & ~u_link.u_arrival.decision &
                           ~u_link.u_link_rx.over_length};
    lasts_held = {3'd0, u_link.u_payload_path.held_valid & u_link.u_payload_path.held_last} +
                 {3'd0, u_link.u_payload_path.word_valid & u_link.u_payload_path.word_last};
    verdict_sent = {3'd0, u_port.verdict_valid};
  end

  always_comb begin
    verdicts_counted: assert (in_progress + commits_recorded ==
                              records_queued + entries_unlooked + verdict_sent + u_link.u_arrival.verdict_count);
    ends_counted: assert (records_queued + entries_unfilled ==
                          u_link.u_payload_path.end_count + lasts_held + end_unwritten);
    records_bound: assert (records_queued <= 4'd5 && u_link.u_arrival.verdict_count <= 4'd5);
  end

  // The partition's packet in progress and commit queue
  always_comb begin
    accept_in_body: assert (!u_link.u_arrival.packet_entry || u_link.u_link_rx.in_body);
    accept_entry: assert (!u_link.u_arrival.packet_accept || u_link.u_arrival.packet_entry);
    decision_fresh: assert (!(u_link.u_arrival.decision && u_link.u_arrival.packet_accept) ||
                            !u_link.u_link_rx.over_length);
    commits_in_order: assert (u_link.u_arrival.entry_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
    record_register: assert (u_link.u_payload_path.queue_count == 3'd0 || u_link.u_payload_path.pkt_valid);
  end

  // The port's entries and beat slots
  logic entry_head_valid;
  logic entry_next_valid;
  logic out_full;
  logic other_full;
  logic other_entry;

  always_comb begin
    entry_head_valid = u_port.entry_valid[u_port.head];
    entry_next_valid = u_port.entry_valid[~u_port.head];
    out_full = u_port.slot_full[u_port.out_slot];
    other_full = u_port.slot_full[~u_port.out_slot];
    // the entry of the slot after the output slot
    other_entry = u_port.head ^ u_port.slot_last[u_port.out_slot];
  end

  always_comb begin
    record_ready: assert (u_port.pkt_ready == !u_port.entry_valid[u_port.tail]);
    word_ready_formula: assert (u_port.word_ready == (!u_port.slot_full[u_port.fill_slot] &&
                        (u_port.in_packet || (u_port.entry_valid[u_port.fill_entry] &&
                                              !u_port.entry_filled[u_port.fill_entry]))));
    entries_in_order: assert ((entry_next_valid ? entry_head_valid : 1'b1) &&
                              (u_port.tail == (u_port.head ^ (entry_head_valid && !entry_next_valid))));
    looked_in_order: assert ((entry_next_valid && u_port.entry_looked[~u_port.head]) ?
                             u_port.entry_looked[u_port.head] : 1'b1);
    look_next: assert (u_port.look == (u_port.head ^ (entry_head_valid && u_port.entry_looked[u_port.head] &&
                                       !(entry_next_valid && u_port.entry_looked[~u_port.head]))));
    lookup_open: assert (!u_port.lookup_busy ||
                         (u_port.entry_valid[u_port.look] && !u_port.entry_looked[u_port.look]));
    filled_in_order: assert ((entry_next_valid && u_port.entry_filled[~u_port.head]) ?
                             u_port.entry_filled[u_port.head] : 1'b1);
    fill_next: assert (u_port.fill_entry == (u_port.head ^ (entry_head_valid && u_port.entry_filled[u_port.head] &&
                                             !(entry_next_valid && u_port.entry_filled[~u_port.head]))));
    packet_open: assert (!u_port.in_packet ||
                         (u_port.entry_valid[u_port.fill_entry] && !u_port.entry_filled[u_port.fill_entry]));
    slots_in_order: assert ((u_port.fill_slot == u_port.out_slot) ? (out_full == other_full) :
                            (out_full && !other_full));
    out_slot_entry: assert (!out_full || (entry_head_valid &&
                            (u_port.slot_last[u_port.out_slot] ? u_port.entry_filled[u_port.head] :
                             (other_full || (!u_port.entry_filled[u_port.head] &&
                                             u_port.fill_entry == u_port.head)))));
    head_last_slot: assert (!(entry_head_valid && u_port.entry_filled[u_port.head]) ||
                            (out_full && (u_port.slot_last[u_port.out_slot] ||
                                          (other_full && u_port.slot_last[~u_port.out_slot]))));
    next_last_slot: assert (!(entry_next_valid && u_port.entry_filled[~u_port.head]) ||
                            (out_full && other_full && u_port.slot_last[u_port.out_slot] &&
                             u_port.slot_last[~u_port.out_slot]));
    other_slot_entry: assert (!(out_full && other_full) || (u_port.entry_valid[other_entry] &&
                              (u_port.slot_last[~u_port.out_slot] ? u_port.entry_filled[other_entry] :
                               (!u_port.entry_filled[other_entry] && u_port.fill_entry == other_entry))));
  end

  // Clock gates: the partition is clocked whenever it holds work for the port
  always_comb begin
    header_wakes: assert (u_link.u_link_rx.header_index == 2'd0 || u_link.core_busy);
    body_awake: assert (!(u_link.u_link_rx.in_body || u_link.u_link_rx.header_index[1]) ||
                        (u_link.core_busy && u_link.awake));
    work_awake: assert (!(u_link.u_arrival.busy || u_link.u_payload_path.busy || u_link.u_arrival.packet_accept ||
                          u_port.verdict_valid) || (u_link.core_busy && u_link.awake));
  end

endmodule
