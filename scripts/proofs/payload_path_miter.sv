// Miter of the payload path and a mutant of its queue of packet ends, with
// the bound that payload_end_bound.sv proves in the top: at most seven ends
// wait. Both copies see the same inputs while their outputs are equal, so the
// bound on the original holds for the pair.
module payload_path_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        write_valid,
  input logic [31:0] write_data,
  input logic        write_end,
  input logic        write_abort,
  input logic        record_push,
  input logic [5:0]  record_stream,
  input logic [31:0] record_offset,
  input logic [10:0] record_length,
  input logic        pkt_ready,
  input logic        word_ready,
  input logic [31:0] b_rdata
);

  typedef struct packed {
    logic        write_room;
    logic        end_room;
    logic        pkt_valid;
    logic [5:0]  pkt_stream;
    logic [31:0] pkt_offset;
    logic [10:0] pkt_length;
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic        word_abort;
    logic        a_en;
    logic [8:0]  a_addr;
    logic [31:0] a_wdata;
    logic        b_en;
    logic [8:0]  b_addr;
    logic        busy;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  payload_path original (
    .clk, .rst_n, .enable, .write_valid, .write_data, .write_end, .write_abort,
    .write_room (original_out.write_room),
    .end_room   (original_out.end_room),
    .record_push, .record_stream, .record_offset, .record_length,
    .pkt_valid  (original_out.pkt_valid),
    .pkt_ready,
    .pkt_stream (original_out.pkt_stream),
    .pkt_offset (original_out.pkt_offset),
    .pkt_length (original_out.pkt_length),
    .word_valid (original_out.word_valid),
    .word_ready,
    .word_data  (original_out.word_data),
    .word_last  (original_out.word_last),
    .word_abort (original_out.word_abort),
    .a_en       (original_out.a_en),
    .a_addr     (original_out.a_addr),
    .a_wdata    (original_out.a_wdata),
    .b_en       (original_out.b_en),
    .b_addr     (original_out.b_addr),
    .b_rdata,
    .busy       (original_out.busy)
  );

  payload_path_mutant mutant (
    .clk, .rst_n, .enable, .write_valid, .write_data, .write_end, .write_abort,
    .write_room (mutant_out.write_room),
    .end_room   (mutant_out.end_room),
    .record_push, .record_stream, .record_offset, .record_length,
    .pkt_valid  (mutant_out.pkt_valid),
    .pkt_ready,
    .pkt_stream (mutant_out.pkt_stream),
    .pkt_offset (mutant_out.pkt_offset),
    .pkt_length (mutant_out.pkt_length),
    .word_valid (mutant_out.word_valid),
    .word_ready,
    .word_data  (mutant_out.word_data),
    .word_last  (mutant_out.word_last),
    .word_abort (mutant_out.word_abort),
    .a_en       (mutant_out.a_en),
    .a_addr     (mutant_out.a_addr),
    .a_wdata    (mutant_out.a_wdata),
    .b_en       (mutant_out.b_en),
    .b_addr     (mutant_out.b_addr),
    .b_rdata,
    .busy       (mutant_out.busy)
  );

  // Every register but end_aborted
`define PAYLOAD_STATE(copy) { \
    copy.write_pointer, copy.end_write, copy.end_read, copy.end_count, copy.read_pointer, copy.held_valid, \
    copy.word_valid, copy.held_last, copy.held_abort, copy.word_data, copy.word_last, copy.word_abort, \
    copy.end_address[0], copy.end_address[1], copy.end_address[2], copy.end_address[3], \
    copy.end_address[4], copy.end_address[5], copy.end_address[6], copy.end_address[7], \
    copy.queue_stream[0], copy.queue_stream[1], copy.queue_stream[2], copy.queue_stream[3], \
    copy.queue_offset[0], copy.queue_offset[1], copy.queue_offset[2], copy.queue_offset[3], \
    copy.queue_length[0], copy.queue_length[1], copy.queue_length[2], copy.queue_length[3], \
    copy.queue_write, copy.queue_read, copy.queue_count, copy.pkt_valid, copy.pkt_stream, copy.pkt_offset, \
    copy.pkt_length}

  // Reset in the first cycle
  // Both copies start from one arbitrary state.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
      start_equal: assume ((`PAYLOAD_STATE(original) == `PAYLOAD_STATE(mutant)) &&
                           (original.end_aborted == mutant.end_aborted));
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // Invariants
  // The mutant loads end_aborted[end_write] in every cycle, which matters
  // only for a waiting end.
  logic [7:0] waiting;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      waiting[i] = 4'(3'(i - original.end_read)) < original.end_count;
    end
  end

  always_comb begin
    state_equal: assert (`PAYLOAD_STATE(original) == `PAYLOAD_STATE(mutant));
    waiting_aborted: assert (((original.end_aborted ^ mutant.end_aborted) & waiting) == 8'd0);
    end_pointers: assert (original.end_count <= 4'd8 &&
                          3'(original.end_write - original.end_read) == original.end_count[2:0]);
  end

  // The bound of the top
  always_comb begin
    if (!first) begin
      ends_below_eight: assume (original.end_count != 4'd8);
    end
  end

endmodule
