// Payload buffer and the packet records toward the top. Accepted words are
// written through port A and read through port B into the register that
// drives word_, and a small queue of packet ends marks last and abort. A read
// starts only when its data can be taken, as the macro holds its output.
module payload_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // words from link_rx
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_end,
  input  logic        write_abort,
  output logic        write_room,
  output logic        end_room,

  // packet record
  input  logic        record_push,
  input  logic [5:0]  record_stream,
  input  logic [31:0] record_offset,
  input  logic [10:0] record_length,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [5:0]  pkt_stream,
  output logic [31:0] pkt_offset,
  output logic [10:0] pkt_length,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_abort,

  // payload buffer
  output logic        a_en,
  output logic [8:0]  a_addr,
  output logic [31:0] a_wdata,
  output logic        b_en,
  output logic [8:0]  b_addr,
  input  logic [31:0] b_rdata,

  output logic        busy
);

  // Write side
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;

  assign write_room = (write_pointer[8:0] != read_pointer[8:0]) || (write_pointer[9] == read_pointer[9]);
  assign a_en       = write_valid && enable;
  assign a_addr     = write_pointer[8:0];
  assign a_wdata    = write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else if (a_en) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // Packet ends
  logic [8:0] end_address [8];
  logic [7:0] end_aborted;
  logic [2:0] end_write;
  logic [2:0] end_read;
  logic [3:0] end_count;
  logic       end_push;
  logic       end_pop;

  assign end_push = a_en && write_end;
  assign end_room = (end_count != 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= 4'd0;
      end_write <= 3'd0;
      end_read  <= 3'd0;
    end else begin
      end_count <= end_count + {3'd0, end_push} - {3'd0, end_pop};
      if (end_push) begin
        end_write <= end_write + 3'd1;
      end
      if (end_pop) begin
        end_read <= end_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_address[end_write] <= write_pointer[8:0];
      end_aborted[end_write] <= write_abort;
    end
  end

  // Read side
  // Port B output is held by the macro between reads, so held_valid marks
  // data still waiting on the macro pins.
  logic held_valid;
  logic held_last;
  logic held_abort;
  logic held_take;
  logic read_last;

  assign held_take = held_valid && (!word_valid || word_ready);
  assign b_en      = enable && (write_pointer != read_pointer) && (!held_valid || held_take);
  assign b_addr    = read_pointer[8:0];
  assign read_last = (end_count != 4'd0) && (end_address[end_read] == read_pointer[8:0]);
  assign end_pop   = b_en && read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      held_valid   <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      if (b_en) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (b_en) begin
        held_valid <= 1'b1;
      end else if (held_take) begin
        held_valid <= 1'b0;
      end
      if (held_take) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_en) begin
      held_last  <= read_last;
      held_abort <= read_last && end_aborted[end_read];
    end
    if (held_take) begin
      word_data  <= b_rdata;
      word_last  <= held_last;
      word_abort <= held_abort;
    end
  end

  // Record queue
  // At most five records wait for a verdict, four in the commit queue and
  // the packet in progress, and a record leaves before its verdict comes,
  // so four places behind the output register are enough.
  logic [5:0]  queue_stream [4];
  logic [31:0] queue_offset [4];
  logic [10:0] queue_length [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        queue_pop;
  logic        queue_push;
  logic        output_load;

  assign queue_empty = (queue_count == 3'd0);
  assign output_load = !pkt_valid || pkt_ready;
  assign queue_pop   = output_load && !queue_empty;
  assign queue_push  = record_push && !(output_load && queue_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      pkt_valid   <= 1'b0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (output_load) begin
        pkt_valid <= !queue_empty || record_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (!queue_empty) begin
        pkt_stream <= queue_stream[queue_read];
        pkt_offset <= queue_offset[queue_read];
        pkt_length <= queue_length[queue_read];
      end else begin
        pkt_stream <= record_stream;
        pkt_offset <= record_offset;
        pkt_length <= record_length;
      end
    end
    if (queue_push) begin
      queue_stream[queue_write] <= record_stream;
      queue_offset[queue_write] <= record_offset;
      queue_length[queue_write] <= record_length;
    end
  end

  assign busy = pkt_valid || (queue_count != 3'd0) || (write_pointer != read_pointer) ||
                held_valid || word_valid;

endmodule
