// Descriptor check and the AXI4 write master. A registered descriptor of each
// copy is checked against its record's offset and length, which gives the
// verdict and the host page of the packet. Beats of the four link ports are
// merged round-robin, one beat a cycle, into AW and W registers that are
// offered together and held until each channel's own handshake. A small FIFO
// per link keeps the stream of each write until its response. It also bounds
// the writes in flight, and a response with none outstanding is ignored.
module host_writer #(
  parameter int OUTSTANDING = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              block,

  input  logic [1:0]        read_valid,
  input  logic [1:0]        read_link,
  input  logic [1:0][63:0]  read_word,
  input  logic [1:0][31:0]  read_offset,
  input  logic [1:0][10:0]  read_length,
  output logic [3:0]        check_valid,
  output logic [1:0]        result_ok,
  output logic [1:0][35:0]  result_page,

  input  logic [3:0]        beat_valid,
  input  logic [3:0][1:0][127:0] slot_words,
  input  logic [3:0]        beat_slot,
  input  logic [3:0][3:0]   beat_lanes,
  input  logic [3:0][43:0]  beat_address,
  input  logic [3:0][5:0]   beat_stream,
  output logic [3:0]        beat_take,

  output logic [47:0]       host_awaddr,
  output logic [1:0]        host_awid,
  output logic              host_awvalid,
  input  logic              host_awready,
  output logic [127:0]      host_wdata,
  output logic [15:0]       host_wstrb,
  output logic              host_wlast,
  output logic              host_wvalid,
  input  logic              host_wready,
  input  logic [1:0]        host_bid,
  input  logic [1:0]        host_bresp,
  input  logic              host_bvalid,
  output logic              host_bready,

  input  logic              error_clear,
  output logic              error_valid,
  output logic [13:0]       error_info,
  input  logic [5:0]        busy_stream,
  output logic              busy,
  output logic              beat_event,
  output logic              error_event,
  output logic [1:0]        reject_event,
  output logic              active
);

  localparam int PW = $clog2(OUTSTANDING);

  // descriptor check
  logic [1:0] result_valid;
  logic [1:0] result_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 2'b00;
      result_link <= 2'b00;
      result_ok <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        result_valid[c] <= read_valid[c];
        if (read_valid[c]) begin
          result_link[c] <= read_link[c];
          result_ok[c] <= read_word[c][63] & check_fits(read_word[c][56:36], read_offset[c], read_length[c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (read_valid[c])
        result_page[c] <= read_word[c][35:0] + {16'd0, read_offset[c][31:12]};
    end
  end

  // Descriptor word: base[47:12] in 35:0, pages in 56:36, NACK enable in 62, enable in 63.
  function automatic logic check_fits(input logic [20:0] pages, input logic [31:0] offset,
                                      input logic [10:0] length);
    logic [32:0] packet_end;
    packet_end = {1'b0, offset} + {22'd0, length};
    return packet_end <= {pages, 12'd0};
  endfunction

  assign check_valid[0] = result_valid[0] & ~result_link[0];
  assign check_valid[1] = result_valid[0] & result_link[0];
  assign check_valid[2] = result_valid[1] & ~result_link[1];
  assign check_valid[3] = result_valid[1] & result_link[1];

  // outstanding writes, per link in ID order
  logic [3:0][OUTSTANDING-1:0][5:0] pending_stream;
  logic [3:0][PW-1:0]               pending_write;
  logic [3:0][PW-1:0]               pending_read;
  logic [3:0][PW:0]                 pending_count;
  logic [3:0]                       room;

  always_comb begin
    for (int l = 0; l < 4; l++)
      room[l] = pending_count[l] != (PW+1)'(OUTSTANDING);
  end

  // round-robin over links with a beat and room
  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] grant_link;
  logic [1:0] last_link;
  logic       port_free;
  logic       load;

  assign request = beat_valid & room;

  always_comb begin
    grant = 4'd0;
    grant_link = 2'd0;
    for (int k = 4; k >= 1; k--) begin
      logic [1:0] candidate;
      candidate = last_link + 2'(k);
      if (request[candidate]) begin
        grant = 4'd0;
        grant[candidate] = 1'b1;
        grant_link = candidate;
      end
    end
  end

  assign port_free = (~host_awvalid | host_awready) & (~host_wvalid | host_wready);
  assign load = port_free & |request & ~block;
  assign beat_take = grant & {4{load}};

  // One AND-OR over the eight slots of the four links
  logic [127:0] beat_data;

  always_comb begin
    beat_data = 128'd0;
    for (int l = 0; l < 4; l++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (grant[l] && beat_slot[l] == 1'(slot))
          beat_data = beat_data | slot_words[l][slot];
      end
    end
  end

  // AW and W registers. The address and data load through their own clock
  // gate, which also opens in reset so that they start from zero.
  logic [3:0] strobe_lanes;
  logic       load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_awaddr <= 48'd0;
      host_awid <= 2'd0;
      host_wdata <= 128'd0;
      strobe_lanes <= 4'd0;
      last_link <= 2'd3;
    end else begin
      host_awaddr <= {beat_address[grant_link], 4'd0};
      host_awid <= grant_link;
      host_wdata <= beat_data;
      strobe_lanes <= beat_lanes[grant_link];
      last_link <= grant_link;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_awvalid <= 1'b0;
      host_wvalid <= 1'b0;
    end else if (load) begin
      host_awvalid <= 1'b1;
      host_wvalid <= 1'b1;
    end else begin
      host_awvalid <= host_awvalid & ~host_awready;
      host_wvalid <= host_wvalid & ~host_wready;
    end
  end

  assign host_wstrb = {{4{strobe_lanes[3]}}, {4{strobe_lanes[2]}}, {4{strobe_lanes[1]}}, {4{strobe_lanes[0]}}};
  assign host_wlast = 1'b1;

  // responses, registered from the port
  logic       response_valid;
  logic [1:0] response_id;
  logic [1:0] response_code;
  logic       response_known;
  logic       response_pop;
  logic [5:0] response_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_bready <= 1'b0;
      response_valid <= 1'b0;
      response_id <= 2'd0;
      response_code <= 2'd0;
    end else begin
      host_bready <= 1'b1;
      response_valid <= host_bvalid & host_bready;
      if (host_bvalid && host_bready) begin
        response_id <= host_bid;
        response_code <= host_bresp;
      end
    end
  end

  // A write is counted from its load, but one whose AW is still offered has no response yet.
  assign response_known = pending_count[response_id] > (PW+1)'(host_awvalid && host_awid == response_id);
  assign response_pop = response_valid & response_known;
  assign response_stream = pending_stream[response_id][pending_read[response_id]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        logic push;
        logic pop;
        push = beat_take[l];
        pop = response_pop && response_id == 2'(l);
        if (push)
          pending_write[l] <= pending_write[l] + 1'b1;
        if (pop)
          pending_read[l] <= pending_read[l] + 1'b1;
        if (push && !pop)
          pending_count[l] <= pending_count[l] + 1'b1;
        else if (pop && !push)
          pending_count[l] <= pending_count[l] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (beat_take[l])
        pending_stream[l][pending_write[l]] <= beat_stream[l];
    end
  end

  // first error response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_info <= 14'd0;
      beat_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      beat_event <= host_wvalid & host_wready;
      error_event <= response_pop & (response_code != 2'b00);
      if (error_clear)
        error_valid <= 1'b0;
      if (response_pop && response_code != 2'b00 && (!error_valid || error_clear)) begin
        error_valid <= 1'b1;
        error_info <= {response_stream, 4'd0, response_id, response_code};
      end
    end
  end

  assign reject_event = result_valid & ~result_ok;

  // stream compare for BUSY
  always_comb begin
    busy = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < OUTSTANDING; i++) begin
        logic [PW-1:0] age;
        age = PW'(i) - pending_read[l];
        if ((PW+1)'(age) < pending_count[l] && pending_stream[l][i] == busy_stream)
          busy = 1'b1;
      end
    end
  end

  assign active = host_awvalid | host_wvalid | ~host_bready | response_valid
                | |result_valid | beat_event | error_event | error_clear
                | (pending_count != '0);

endmodule
