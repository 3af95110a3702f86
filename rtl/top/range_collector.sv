// Pending ranges from the four links, round-robin, gathered into queue entries.
// A link is chosen among those offering a range and keeps the grant until its
// fourth beat, unless the link withdraws its range before beat 0, and the
// entry then waits until the queue takes it.
module range_collector (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      range_valid,
  output logic [3:0]      range_ready,
  input  logic [3:0][15:0] range_data,
  input  logic [3:0]      range_last,

  output logic            entry_valid,
  output logic [63:0]     entry_data,
  input  logic            entry_take,
  output logic            active
);

  logic       collecting;
  logic [1:0] link;
  logic [1:0] beat;
  logic [1:0] last_link;
  logic [3:0] choice;
  logic [1:0] choice_link;
  logic       start;
  logic       beat_push;
  logic [15:0] beat_data;

  logic [31:0] first;
  logic [15:0] count;
  logic [5:0]  stream;

  // round-robin choice
  always_comb begin
    choice = 4'd0;
    choice_link = 2'd0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] candidate;
      candidate = last_link + 2'(k);
      if (range_valid[candidate]) begin
        choice = 4'd0;
        choice[candidate] = 1'b1;
        choice_link = candidate;
      end
    end
  end

  assign start = ~collecting & ~entry_valid & |range_valid;
  assign beat_push = |(range_valid & range_ready);
  assign beat_data = range_data[link];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      link <= 2'd0;
      beat <= 2'd0;
      last_link <= 2'd3;
      range_ready <= 4'd0;
      entry_valid <= 1'b0;
    end else begin
      if (start) begin
        collecting <= 1'b1;
        link <= choice_link;
        last_link <= choice_link;
        beat <= 2'd0;
        range_ready <= choice;
      end

      // a link may withdraw its range before beat 0 is taken
      if (collecting && (beat == 2'd0) && !range_valid[link]) begin
        collecting <= 1'b0;
        range_ready <= 4'd0;
      end

      if (beat_push) begin
        beat <= beat + 2'd1;
        if (range_last[link]) begin
          collecting <= 1'b0;
          range_ready <= 4'd0;
          entry_valid <= 1'b1;
        end
      end

      if (entry_take)
        entry_valid <= 1'b0;
    end
  end

  // entry fields by beat
  always_ff @(posedge clk) begin
    if (beat_push) begin
      case (beat)
        2'd0: first[15:0] <= beat_data;
        2'd1: first[31:16] <= beat_data;
        2'd2: count <= beat_data;
        default: stream <= beat_data[5:0];
      endcase
    end
  end

  // queue entry: first sequence low, count, stream and link high
  assign entry_data = {6'd0, link, 2'd0, stream, count, first};

  assign active = collecting | entry_valid;

endmodule
