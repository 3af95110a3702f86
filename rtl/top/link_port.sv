// The top's side of one partition's record, payload and verdict groups.
// Records wait in two entries that are looked up in order, so a second packet
// gets its descriptor and verdict while the first still waits for the host.
// Payload words are packed into two beat slots at the lane that the host
// address bits 3:2 give, and a full slot goes to the host writer once its
// packet's verdict is known. Slots of a rejected packet, and empty slots, are
// dropped here without a host write.
module link_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [5:0]   pkt_stream,
  input  logic [31:0]  pkt_offset,
  input  logic [10:0]  pkt_length,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [31:0]  word_data,
  input  logic         word_last,
  input  logic         word_abort,
  output logic         verdict_valid,
  output logic         verdict_ok,

  output logic         lookup_valid,
  output logic [5:0]   lookup_stream,
  output logic [31:0]  lookup_offset,
  output logic [10:0]  lookup_length,
  input  logic         lookup_grant,
  input  logic         check_valid,
  input  logic         check_ok,
  input  logic [35:0]  check_page,

  output logic         beat_valid,
  output logic [1:0][127:0] slot_words,
  output logic         beat_slot,
  output logic [3:0]   beat_lanes,
  output logic [43:0]  beat_address,
  output logic [5:0]   beat_stream,
  input  logic         beat_take,

  input  logic [5:0]   busy_stream,
  output logic         busy,
  output logic         active
);

  // Record entries. The page field holds offset bits 31:12 until the lookup
  // returns, then host address bits 47:12. With the line field it counts beats.
  logic [1:0]        entry_valid;
  logic [1:0]        entry_looked;
  logic [1:0]        entry_ok;
  logic [1:0]        entry_filled;
  logic [1:0][5:0]   entry_stream;
  logic [1:0][35:0]  entry_page;
  logic [1:0][7:0]   entry_line;
  logic [1:0][1:0]   entry_lane;
  logic [1:0][10:0]  entry_length;
  logic              tail;
  logic              look;
  logic              fill_entry;
  logic              head;
  logic              lookup_busy;

  // beat slots
  logic [1:0][3:0][31:0] slot_data;
  logic [1:0][3:0]   slot_lanes;
  logic [1:0]        slot_full;
  logic [1:0]        slot_last;
  logic              fill_slot;
  logic [1:0]        fill_lane;
  logic              in_packet;
  logic              out_slot;

  // handshakes of this cycle
  logic        record_push;
  logic        word_push;
  logic [1:0]  word_lane;
  logic        word_closes;
  logic        slot_looked;
  logic        slot_empty;
  logic        slot_drop;
  logic        slot_retire;
  logic        record_pop;
  logic [43:0] next_address;

  // Offsets are word aligned, since the partition rejects a header whose bits 1:0 are set.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] offset_bytes;
  assign offset_bytes = pkt_offset[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_push = pkt_valid & pkt_ready;
  assign word_push = word_valid & word_ready;
  assign word_lane = in_packet ? fill_lane : entry_lane[fill_entry];
  assign word_closes = word_last | (word_lane == 2'd3);

  assign slot_looked = slot_full[out_slot] & entry_looked[head];
  assign slot_empty = slot_lanes[out_slot] == 4'd0;
  assign slot_drop = slot_looked & (~entry_ok[head] | slot_empty);
  assign slot_retire = slot_drop | beat_take;
  assign record_pop = slot_retire & slot_last[out_slot];

  // beat offer
  assign beat_valid = slot_looked & entry_ok[head] & ~slot_empty;
  assign slot_words = slot_data;
  assign beat_slot = out_slot;
  assign beat_lanes = slot_lanes[out_slot];
  assign beat_address = {entry_page[head], entry_line[head]};
  assign beat_stream = entry_stream[head];
  assign next_address = beat_address + 44'd1;

  // lookup request
  assign lookup_valid = entry_valid[look] & ~entry_looked[look] & ~lookup_busy;
  assign lookup_stream = entry_stream[look];
  assign lookup_offset = {entry_page[look][19:0], entry_line[look], entry_lane[look], 2'b00};
  assign lookup_length = entry_length[look];

  // next state of the ready flags
  logic [1:0] entry_valid_next;
  logic [1:0] entry_filled_next;
  logic [1:0] slot_full_next;
  logic       tail_next;
  logic       fill_slot_next;
  logic       fill_entry_next;
  logic       in_packet_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_valid_next[e] = entry_valid[e];
      if (record_pop && head == 1'(e))
        entry_valid_next[e] = 1'b0;
      if (record_push && tail == 1'(e))
        entry_valid_next[e] = 1'b1;
      entry_filled_next[e] = entry_filled[e];
      if (word_push && word_last && fill_entry == 1'(e))
        entry_filled_next[e] = 1'b1;
      if (record_push && tail == 1'(e))
        entry_filled_next[e] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      slot_full_next[s] = slot_full[s];
      if (slot_retire && out_slot == 1'(s))
        slot_full_next[s] = 1'b0;
      if (word_push && word_closes && fill_slot == 1'(s))
        slot_full_next[s] = 1'b1;
    end
  end

  assign tail_next = tail ^ record_push;
  assign fill_slot_next = fill_slot ^ (word_push & word_closes);
  assign fill_entry_next = fill_entry ^ (word_push & word_last);
  assign in_packet_next = word_push ? ~word_last : in_packet;

  // ready flags, registered toward the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_ready <= 1'b1;
      word_ready <= 1'b0;
    end else begin
      pkt_ready <= ~entry_valid_next[tail_next];
      word_ready <= ~slot_full_next[fill_slot_next]
                    & (in_packet_next | (entry_valid_next[fill_entry_next] & ~entry_filled_next[fill_entry_next]));
    end
  end

  // entry control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_looked <= 2'b00;
      entry_ok <= 2'b00;
      entry_filled <= 2'b00;
      tail <= 1'b0;
      look <= 1'b0;
      fill_entry <= 1'b0;
      head <= 1'b0;
      lookup_busy <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_filled <= entry_filled_next;
      tail <= tail_next;
      fill_entry <= fill_entry_next;

      if (record_push) begin
        entry_looked[tail] <= 1'b0;
        entry_ok[tail] <= 1'b0;
      end

      if (lookup_valid && lookup_grant)
        lookup_busy <= 1'b1;

      if (check_valid) begin
        entry_looked[look] <= 1'b1;
        entry_ok[look] <= check_ok;
        look <= ~look;
        lookup_busy <= 1'b0;
      end

      if (record_pop)
        head <= ~head;
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    if (record_push) begin
      entry_stream[tail] <= pkt_stream;
      entry_page[tail] <= {16'd0, pkt_offset[31:12]};
      entry_line[tail] <= pkt_offset[11:4];
      entry_lane[tail] <= pkt_offset[3:2];
      entry_length[tail] <= pkt_length;
    end

    if (check_valid)
      entry_page[look] <= check_page;

    if (slot_retire)
      {entry_page[head], entry_line[head]} <= next_address;
  end

  // verdict, registered toward the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_ok <= 1'b0;
    end else begin
      verdict_valid <= check_valid;
      verdict_ok <= check_valid & check_ok;
    end
  end

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      slot_last <= 2'b00;
      slot_lanes <= '0;
      fill_slot <= 1'b0;
      fill_lane <= 2'd0;
      in_packet <= 1'b0;
      out_slot <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
      in_packet <= in_packet_next;

      if (slot_retire) begin
        slot_lanes[out_slot] <= 4'd0;
        out_slot <= ~out_slot;
      end

      // The abort word is not written: a frame that ended early may end in a bad word.
      if (word_push) begin
        slot_lanes[fill_slot][word_lane] <= ~word_abort;
        slot_last[fill_slot] <= word_last;
        fill_lane <= word_lane + 2'd1;
      end
    end
  end

  // Slot data, one clock gate per lane of each slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        lane_clk;
      logic [31:0] lane_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_push && fill_slot == 1'(slot) && word_lane == 2'(lane)),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= word_data;
      end

      assign slot_data[slot][lane] = lane_data;
    end
  end

  // stream compare for BUSY
  assign busy = (entry_valid[0] && entry_stream[0] == busy_stream)
              | (entry_valid[1] && entry_stream[1] == busy_stream);

  assign active = |entry_valid | verdict_valid;

endmodule
