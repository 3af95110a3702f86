// Miter of the link input and a mutant of its header checks
module link_rx_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        awake,
  input logic [31:0] link_tdata,
  input logic        link_tvalid,
  input logic        link_tlast,
  input logic        restart_write,
  input logic [5:0]  restart_stream,
  input logic        packet_accept,
  input logic        packet_entry,
  input logic        queue_full,
  input logic        payload_room,
  input logic        end_room
);

  typedef struct packed {
    logic        link_tready;
    logic        header_read;
    logic [5:0]  header_stream;
    logic        header_waiting;
    logic        header_cancelled;
    logic [31:0] header_seq;
    logic        header_end;
    logic        header_good;
    logic        packet_end;
    logic        packet_length_ok;
    logic [5:0]  record_stream;
    logic [31:0] record_offset;
    logic [10:0] record_length;
    logic        payload_write;
    logic [31:0] payload_data;
    logic        payload_end;
    logic        payload_abort;
    logic        count_header_error;
    logic        count_length_error;
    logic        busy;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  link_rx original (
    .clk, .rst_n, .enable, .awake, .link_tdata, .link_tvalid, .link_tlast,
    .link_tready        (original_out.link_tready),
    .restart_write, .restart_stream,
    .header_read        (original_out.header_read),
    .header_stream      (original_out.header_stream),
    .header_waiting     (original_out.header_waiting),
    .header_cancelled   (original_out.header_cancelled),
    .header_seq         (original_out.header_seq),
    .header_end         (original_out.header_end),
    .header_good        (original_out.header_good),
    .packet_accept, .packet_entry, .queue_full,
    .packet_end         (original_out.packet_end),
    .packet_length_ok   (original_out.packet_length_ok),
    .record_stream      (original_out.record_stream),
    .record_offset      (original_out.record_offset),
    .record_length      (original_out.record_length),
    .payload_write      (original_out.payload_write),
    .payload_data       (original_out.payload_data),
    .payload_end        (original_out.payload_end),
    .payload_abort      (original_out.payload_abort),
    .payload_room, .end_room,
    .count_header_error (original_out.count_header_error),
    .count_length_error (original_out.count_length_error),
    .busy               (original_out.busy)
  );

  link_rx_mutant mutant (
    .clk, .rst_n, .enable, .awake, .link_tdata, .link_tvalid, .link_tlast,
    .link_tready        (mutant_out.link_tready),
    .restart_write, .restart_stream,
    .header_read        (mutant_out.header_read),
    .header_stream      (mutant_out.header_stream),
    .header_waiting     (mutant_out.header_waiting),
    .header_cancelled   (mutant_out.header_cancelled),
    .header_seq         (mutant_out.header_seq),
    .header_end         (mutant_out.header_end),
    .header_good        (mutant_out.header_good),
    .packet_accept, .packet_entry, .queue_full,
    .packet_end         (mutant_out.packet_end),
    .packet_length_ok   (mutant_out.packet_length_ok),
    .record_stream      (mutant_out.record_stream),
    .record_offset      (mutant_out.record_offset),
    .record_length      (mutant_out.record_length),
    .payload_write      (mutant_out.payload_write),
    .payload_data       (mutant_out.payload_data),
    .payload_end        (mutant_out.payload_end),
    .payload_abort      (mutant_out.payload_abort),
    .payload_room, .end_room,
    .count_header_error (mutant_out.count_header_error),
    .count_length_error (mutant_out.count_length_error),
    .busy               (mutant_out.busy)
  );

  // Every register
`define LINK_RX_STATE(copy) { \
    copy.main_valid, copy.main_data, copy.main_last, copy.skid_valid, copy.skid_data, copy.skid_last, \
    copy.ready_q, copy.main_cancel, copy.skid_cancel, copy.in_body, copy.header_index, copy.word_index, \
    copy.over_length, copy.count_header_error, copy.count_length_error, copy.stream_field, copy.word0_ok, \
    copy.offset_ok, copy.checksum_sum, copy.offset_field, copy.length_field, copy.last_index}

  // Reset in the first cycle
  // Both copies start from one arbitrary state.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
      start_equal: assume (`LINK_RX_STATE(original) == `LINK_RX_STATE(mutant));
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // Invariants
  // The copies differ only in checksum_ok, for a checksum field of 0xFFFF
  // whose sum with the other seven halves is 0x0FFFF. Past word 0 a good
  // magic has put at least 0x5244 into checksum_sum, and each word adds at
  // most 0x1FFFE, so the sum neither is zero nor wraps.
  always_comb begin
    state_equal: assert (`LINK_RX_STATE(original) == `LINK_RX_STATE(mutant));
    if ((original.header_index != 2'd0) && original.word0_ok) begin
      magic_in_sum: assert ((original.checksum_sum >= 19'h05244) &&
                            (original.checksum_sum <= 19'(original.header_index) * 19'h1FFFE));
    end
  end

endmodule
