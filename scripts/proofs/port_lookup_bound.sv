// The two assumptions of payload_end_bound.sv on the top's descriptor table
// and host writer, proved in the top: a link port gets a check only while its
// lookup is granted and unanswered, and a beat is taken only while a port
// offers it.
//
// The four link ports, the descriptor table and the host writer, with the
// root gates of the link ports (wake[0] of rudp_top) and of the host writer
// (wake[1]). The partitions' records and words, the register fabric's
// accesses, the host bus and the wake terms of the other units are free in
// every cycle; the macros are cut by the proof's script, so their read data
// is free too. The clock runs from the proof's global clock, one edge every
// two steps; resets come through the top's reset synchronizer from a free
// pin, low in the first step.
module port_lookup_bound (
  input logic                 rst_pin_n,
  input logic                 block,
  input logic                 mbist_sync,
  input logic                 other_wake,
  input logic [3:0]           pkt_valid,
  input logic [3:0][5:0]      pkt_stream,
  input logic [3:0][31:0]     pkt_offset,
  input logic [3:0][10:0]     pkt_length,
  input logic [3:0]           word_valid,
  input logic [3:0][31:0]     word_data,
  input logic [3:0]           word_last,
  input logic [3:0]           word_abort,
  input logic                 desc_request,
  input logic                 desc_write,
  input logic [5:0]           desc_stream,
  input logic [63:0]          desc_wdata,
  input logic [63:0]          desc_wmask,
  input logic                 host_awready,
  input logic                 host_wready,
  input logic [1:0]           host_bid,
  input logic [1:0]           host_bresp,
  input logic                 host_bvalid,
  input logic                 error_clear,
  input logic [5:0]           busy_stream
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

  // Link ports
  logic                 link_clk;
  logic                 host_clk;
  logic [3:0]           lookup_valid;
  logic [3:0][5:0]      lookup_stream;
  logic [3:0][31:0]     lookup_offset;
  logic [3:0][10:0]     lookup_length;
  logic [3:0]           lookup_grant;
  logic [3:0]           check_valid;
  logic [1:0]           result_ok;
  logic [1:0][35:0]     result_page;
  logic [3:0]           beat_valid;
  logic [3:0][1:0][127:0] slot_words;
  logic [3:0]           beat_slot;
  logic [3:0][3:0]      beat_lanes;
  logic [3:0][43:0]     beat_address;
  logic [3:0][5:0]      beat_stream;
  logic [3:0]           beat_take;
  logic [3:0]           port_active;
  logic [1:0]           read_valid;
  logic [1:0]           read_link;
  logic [1:0][63:0]     read_word;
  logic [1:0][31:0]     read_offset;
  logic [1:0][10:0]     read_length;
  logic                 table_active;
  logic                 host_active;

  for (genvar l = 0; l < 4; l++) begin : g_port
    link_port u_port (
      .clk           (link_clk),
      .rst_n         (core_reset_n),
      .test_mode     (1'b0),
      .pkt_valid     (pkt_valid[l]),
      .pkt_ready     (),
      .pkt_stream    (pkt_stream[l]),
      .pkt_offset    (pkt_offset[l]),
      .pkt_length    (pkt_length[l]),
      .word_valid    (word_valid[l]),
      .word_ready    (),
      .word_data     (word_data[l]),
      .word_last     (word_last[l]),
      .word_abort    (word_abort[l]),
      .verdict_valid (),
      .verdict_ok    (),
      .lookup_valid  (lookup_valid[l]),
      .lookup_stream (lookup_stream[l]),
      .lookup_offset (lookup_offset[l]),
      .lookup_length (lookup_length[l]),
      .lookup_grant  (lookup_grant[l]),
      .check_valid   (check_valid[l]),
      .check_ok      (result_ok[l/2]),
      .check_page    (result_page[l/2]),
      .beat_valid    (beat_valid[l]),
      .slot_words    (slot_words[l]),
      .beat_slot     (beat_slot[l]),
      .beat_lanes    (beat_lanes[l]),
      .beat_address  (beat_address[l]),
      .beat_stream   (beat_stream[l]),
      .beat_take     (beat_take[l]),
      .busy_stream   (busy_stream),
      .busy          (),
      .active        (port_active[l])
    );
  end

  descriptor_table u_descriptors (
    .clk            (link_clk),
    .rst_n          (core_reset_n),
    .block          (block),
    .lookup_valid   (lookup_valid),
    .lookup_stream  (lookup_stream),
    .lookup_offset  (lookup_offset),
    .lookup_length  (lookup_length),
    .lookup_grant   (lookup_grant),
    .read_valid     (read_valid),
    .read_link      (read_link),
    .read_word      (read_word),
    .read_offset    (read_offset),
    .read_length    (read_length),
    .access_request (desc_request),
    .access_write   (desc_write),
    .access_stream  (desc_stream),
    .access_wdata   (desc_wdata),
    .access_wmask   (desc_wmask),
    .access_done    (),
    .access_dropped (),
    .init_done      (),
    .link_init_done (),
    .active         (table_active),
    .bist_en        (2'b00),
    .bist_men       (2'b00),
    .bist_wen       (2'b00),
    .bist_ren       (2'b00),
    .bist_addr      ('0),
    .bist_wdata     ('0),
    .bist_wmask     ('0),
    .macro_rdata    ()
  );

  host_writer u_host (
    .clk           (host_clk),
    .rst_n         (core_reset_n),
    .test_mode     (1'b0),
    .block         (block),
    .read_valid    (read_valid),
    .read_link     (read_link),
    .read_word     (read_word),
    .read_offset   (read_offset),
    .read_length   (read_length),
    .check_valid   (check_valid),
    .result_ok     (result_ok),
    .result_page   (result_page),
    .beat_valid    (beat_valid),
    .slot_words    (slot_words),
    .beat_slot     (beat_slot),
    .beat_lanes    (beat_lanes),
    .beat_address  (beat_address),
    .beat_stream   (beat_stream),
    .beat_take     (beat_take),
    .host_awaddr   (),
    .host_awid     (),
    .host_awvalid  (),
    .host_awready  (host_awready),
    .host_wdata    (),
    .host_wstrb    (),
    .host_wlast    (),
    .host_wvalid   (),
    .host_wready   (host_wready),
    .host_bid      (host_bid),
    .host_bresp    (host_bresp),
    .host_bvalid   (host_bvalid),
    .host_bready   (),
    .error_clear   (error_clear),
    .error_valid   (),
    .error_info    (),
    .busy_stream   (busy_stream),
    .busy          (),
    .beat_event    (),
    .error_event   (),
    .reject_event  (),
    .active        (host_active)
  );

  // Root gates of clock_reset, with wake[0] and wake[1] of rudp_top: the
  // partitions' and the register fabric's terms are free inputs.
  clock_gate u_link_gate (
    .clk         (core_clk),
    .enable      (|pkt_valid | |word_valid | |port_active | table_active | desc_request | other_wake |
                  mbist_sync | ~core_reset_n),
    .test_enable (1'b0),
    .gated_clk   (link_clk)
  );

  clock_gate u_host_gate (
    .clk         (core_clk),
    .enable      (host_active | |beat_valid | |read_valid | error_clear | mbist_sync | ~core_reset_n),
    .test_enable (1'b0),
    .gated_clk   (host_clk)
  );

  // The two properties, and the lookups in flight of each port
  logic [3:0] issued_for;
  logic [3:0] read_for;
  logic [3:0] result_for;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      issued_for[l] = u_descriptors.issued[l/2] && (u_descriptors.issued_link[l/2] == 1'(l % 2));
      read_for[l]   = read_valid[l/2] && (read_link[l/2] == 1'(l % 2));
      result_for[l] = u_host.result_valid[l/2] && (u_host.result_link[l/2] == 1'(l % 2));
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_check
    always_comb begin
      check_after_grant: assert (!check_valid[l] || g_port[l].u_port.lookup_busy);
      take_offered: assert (!beat_take[l] || beat_valid[l]);
      // Lemmas: one lookup at most in flight, and the port waits for it
      one_in_flight: assert (2'(issued_for[l]) + 2'(read_for[l]) + 2'(result_for[l]) <= 2'd1);
      flight_busy: assert (!(issued_for[l] || read_for[l] || result_for[l]) || g_port[l].u_port.lookup_busy);
      lookup_open: assert (!g_port[l].u_port.lookup_busy ||
                           (g_port[l].u_port.entry_valid[g_port[l].u_port.look] &&
                            !g_port[l].u_port.entry_looked[g_port[l].u_port.look]));
    end
  end

endmodule
