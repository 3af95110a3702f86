// One three-word NACK packet for each range that leaves the queue, sent to the
// link that found it. A range leaves only while NACK output is enabled. It is
// sent when its stream's descriptor has enable and NACK enable set, and is
// otherwise dropped and counted. One bit a stream, set when both are, is kept
// in a shadow of flops that is written with the descriptor's high half.
module nack_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block,
  input  logic        output_enable,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_take,

  input  logic        shadow_write,
  input  logic [5:0]  shadow_stream,
  input  logic        shadow_send,

  output logic [31:0] nack_tdata,
  output logic        nack_tvalid,
  output logic        nack_tlast,
  output logic [1:0]  nack_tdest,
  input  logic        nack_tready,

  output logic        sent_event,
  output logic        drop_event,
  output logic        active
);

  localparam logic [15:0] MAGIC = 16'h4E4B;
  localparam logic [7:0] VERSION = 8'h01;

  logic [63:0] send_enable;
  logic [31:0] range_first;
  logic [15:0] range_count;
  logic [5:0]  range_stream;
  logic [1:0]  range_link;
  logic        allowed;
  logic        send;
  logic [1:0]  word;
  logic        word_done;
  logic [17:0] sum;
  logic [15:0] checksum;
  logic        start;

  // The queue's spare bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] spare_bits;
  assign spare_bits = {head_data[63:58], head_data[55:54]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign range_first = head_data[31:0];
  assign range_count = head_data[47:32];
  assign range_stream = head_data[53:48];
  assign range_link = head_data[57:56];
  assign allowed = send_enable[range_stream];

  // The range stays in the queue's head register until its packet is sent.
  assign start = head_valid & ~nack_tvalid & output_enable & ~block;
  assign send = start & allowed;
  assign word_done = nack_tvalid & nack_tready;
  assign head_take = (start & ~allowed) | (word_done & nack_tlast);

  // send permission of each stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      send_enable <= 64'd0;
    else if (shadow_write)
      send_enable[shadow_stream] <= shadow_send;
  end

  // Checksum over the five halves before it: summed when the range is taken,
  // folded in the next cycle, used two handshakes later.
  always_ff @(posedge clk) begin
    if (send)
      sum <= 18'(MAGIC) + 18'({VERSION, 2'b00, range_stream}) + 18'(range_first[31:16])
           + 18'(range_first[15:0]) + 18'(range_count);
    checksum <= ~fold(sum);
  end

  // The five halves sum to less than 2^18, because the magic and version halves are fixed.
  function automatic logic [15:0] fold(input logic [17:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + {15'd0, value[17:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  // output words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nack_tdata <= 32'd0;
      nack_tdest <= 2'd0;
    end else if (send) begin
      nack_tdata <= {MAGIC, VERSION, 2'b00, range_stream};
      nack_tdest <= range_link;
    end else if (word_done && word == 2'd0) begin
      nack_tdata <= range_first;
    end else if (word_done && word == 2'd1) begin
      nack_tdata <= {range_count, checksum};
    end
  end

  // packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nack_tvalid <= 1'b0;
      nack_tlast <= 1'b0;
      word <= 2'd0;
      sent_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      sent_event <= word_done & nack_tlast;
      drop_event <= start & ~allowed;
      if (send) begin
        nack_tvalid <= 1'b1;
        nack_tlast <= 1'b0;
        word <= 2'd0;
      end else if (word_done) begin
        word <= word + 2'd1;
        nack_tlast <= word == 2'd1;
        nack_tvalid <= ~nack_tlast;
      end
    end
  end

  assign active = head_valid | nack_tvalid | sent_event | drop_event | shadow_write;

endmodule
