// Cordonbleu-RUDP top: four link partitions, host writer, descriptors and NACK path
module rudp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [31:0]  link0_tdata,
  input  logic         link0_tvalid,
  input  logic         link0_tlast,
  output logic         link0_tready,
  input  logic [31:0]  link1_tdata,
  input  logic         link1_tvalid,
  input  logic         link1_tlast,
  output logic         link1_tready,
  input  logic [31:0]  link2_tdata,
  input  logic         link2_tvalid,
  input  logic         link2_tlast,
  output logic         link2_tready,
  input  logic [31:0]  link3_tdata,
  input  logic         link3_tvalid,
  input  logic         link3_tlast,
  output logic         link3_tready,
  output logic [31:0]  nack_tdata,
  output logic         nack_tvalid,
  output logic         nack_tlast,
  output logic [1:0]   nack_tdest,
  input  logic         nack_tready,
  output logic [47:0]  host_awaddr,
  output logic [1:0]   host_awid,
  output logic         host_awvalid,
  input  logic         host_awready,
  output logic [127:0] host_wdata,
  output logic [15:0]  host_wstrb,
  output logic         host_wlast,
  output logic         host_wvalid,
  input  logic         host_wready,
  input  logic [1:0]   host_bid,
  input  logic [1:0]   host_bresp,
  input  logic         host_bvalid,
  output logic         host_bready,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // clocks, resets and mode
  logic       core_reset_n;
  logic       reg_reset_n;
  logic       port_reset_n;
  logic       mbist_sync;
  logic       mbist_busy;
  logic       block;
  logic [3:0] wake;
  logic [3:0] gated_clk;
  logic       link_clk;
  logic       host_clk;
  logic       nack_clk;
  logic       fabric_clk;

  assign link_clk = gated_clk[0];
  assign host_clk = gated_clk[1];
  assign nack_clk = gated_clk[2];
  assign fabric_clk = gated_clk[3];
  assign block = mbist_sync | mbist_busy;

  // partition groups
  logic [3:0]        pkt_valid;
  logic [3:0]        pkt_ready;
  logic [3:0][5:0]   pkt_stream;
  logic [3:0][31:0]  pkt_offset;
  logic [3:0][10:0]  pkt_length;
  logic [3:0]        word_valid;
  logic [3:0]        word_ready;
  logic [3:0][31:0]  word_data;
  logic [3:0]        word_last;
  logic [3:0]        word_abort;
  logic [3:0]        verdict_valid;
  logic [3:0]        verdict_ok;
  logic [3:0]        range_valid;
  logic [3:0]        range_ready;
  logic [3:0][15:0]  range_data;
  logic [3:0]        range_last;
  logic [3:0]        rbus_req_valid;
  logic [7:0]        rbus_req_data;
  logic [3:0]        rbus_rsp_valid;
  logic [3:0][7:0]   rbus_rsp_data;
  logic [3:0]        link_mbist_start;
  logic [3:0]        link_mbist_done;
  logic [3:0]        link_mbist_fail;

  // lookups, checks and beats
  logic [3:0]        lookup_valid;
  logic [3:0][5:0]   lookup_stream;
  logic [3:0][31:0]  lookup_offset;
  logic [3:0][10:0]  lookup_length;
  logic [3:0]        lookup_grant;
  logic [1:0]        read_valid;
  logic [1:0]        read_link;
  logic [1:0][63:0]  read_word;
  logic [1:0][31:0]  read_offset;
  logic [1:0][10:0]  read_length;
  logic [3:0]        check_valid;
  logic [1:0]        result_ok;
  logic [1:0][35:0]  result_page;
  logic [3:0]        beat_valid;
  logic [3:0][1:0][127:0] slot_words;
  logic [3:0]        beat_slot;
  logic [3:0][3:0]   beat_lanes;
  logic [3:0][43:0]  beat_address;
  logic [3:0][5:0]   beat_stream;
  logic [3:0]        beat_take;
  logic [3:0]        port_busy;
  logic [3:0]        port_active;

  // ranges and NACKs
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_take;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;

  // register access
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;
  logic        desc_request;
  logic        desc_write;
  logic [5:0]  desc_stream;
  logic [63:0] desc_wdata;
  logic [63:0] desc_wmask;
  logic        desc_done;
  logic        desc_dropped;
  logic        init_done;
  logic        link_init_done;
  logic        shadow_write;
  logic [5:0]  shadow_stream;
  logic        shadow_send;
  logic        nack_enable;
  logic [5:0]  busy_stream;
  logic        host_busy;
  logic        error_clear;
  logic        error_valid;
  logic [13:0] error_info;

  // events and activity
  logic        beat_event;
  logic        error_event;
  logic [1:0]  reject_event;
  logic        sent_event;
  logic        drop_event;
  logic        table_active;
  logic        host_active;
  logic        collector_active;
  logic        queue_active;
  logic        nack_active;
  logic        fabric_active;

  // memory BIST
  logic [1:0]       desc_bist_en;
  logic [1:0]       desc_bist_men;
  logic [1:0]       desc_bist_wen;
  logic [1:0]       desc_bist_ren;
  logic [1:0][5:0]  desc_bist_addr;
  logic [1:0][63:0] desc_bist_wdata;
  logic [1:0][63:0] desc_bist_wmask;
  logic [1:0][63:0] desc_macro_rdata;
  logic [1:0]       queue_bist_en;
  logic [1:0]       queue_bist_a_men;
  logic [1:0]       queue_bist_a_wen;
  logic [1:0]       queue_bist_a_ren;
  logic [1:0][8:0]  queue_bist_a_addr;
  logic [1:0][31:0] queue_bist_a_wdata;
  logic [1:0][31:0] queue_bist_a_wmask;
  logic [1:0]       queue_bist_b_men;
  logic [1:0]       queue_bist_b_wen;
  logic [1:0]       queue_bist_b_ren;
  logic [1:0][8:0]  queue_bist_b_addr;
  logic [1:0][31:0] queue_bist_b_wdata;
  logic [1:0][31:0] queue_bist_b_wmask;
  logic [1:0][31:0] queue_macro_a_rdata;
  logic [1:0][31:0] queue_macro_b_rdata;

  // root gate wake terms
  assign wake[0] = |pkt_valid | |word_valid | |port_active | table_active | desc_request;
  assign wake[1] = host_active | |beat_valid | |read_valid | error_clear;
  assign wake[2] = |range_valid | collector_active | queue_active | nack_active | shadow_write;
  assign wake[3] = core_request | fabric_active | |rbus_rsp_valid | beat_event | error_event
                 | |reject_event | sent_event | drop_event;

  clock_reset u_clocks (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .mbist_en     (mbist_en),
    .core_reset_n (core_reset_n),
    .reg_reset_n  (reg_reset_n),
    .port_reset_n (port_reset_n),
    .mbist_sync   (mbist_sync),
    .wake         (wake),
    .gated_clk    (gated_clk)
  );

  // partitions
  rudp_link u_link0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_tdata     (link0_tdata),
    .link_tvalid    (link0_tvalid),
    .link_tlast     (link0_tlast),
    .link_tready    (link0_tready),
    .pkt_valid      (pkt_valid[0]),
    .pkt_ready      (pkt_ready[0]),
    .pkt_stream     (pkt_stream[0]),
    .pkt_offset     (pkt_offset[0]),
    .pkt_length     (pkt_length[0]),
    .word_valid     (word_valid[0]),
    .word_ready     (word_ready[0]),
    .word_data      (word_data[0]),
    .word_last      (word_last[0]),
    .word_abort     (word_abort[0]),
    .verdict_valid  (verdict_valid[0]),
    .verdict_ok     (verdict_ok[0]),
    .range_valid    (range_valid[0]),
    .range_ready    (range_ready[0]),
    .range_data     (range_data[0]),
    .range_last     (range_last[0]),
    .rbus_req_valid (rbus_req_valid[0]),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (rbus_rsp_valid[0]),
    .rbus_rsp_data  (rbus_rsp_data[0]),
    .mbist_en       (mbist_sync),
    .mbist_start    (link_mbist_start[0]),
    .mbist_done     (link_mbist_done[0]),
    .mbist_fail     (link_mbist_fail[0]),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rudp_link u_link1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_tdata     (link1_tdata),
    .link_tvalid    (link1_tvalid),
    .link_tlast     (link1_tlast),
    .link_tready    (link1_tready),
    .pkt_valid      (pkt_valid[1]),
    .pkt_ready      (pkt_ready[1]),
    .pkt_stream     (pkt_stream[1]),
    .pkt_offset     (pkt_offset[1]),
    .pkt_length     (pkt_length[1]),
    .word_valid     (word_valid[1]),
    .word_ready     (word_ready[1]),
    .word_data      (word_data[1]),
    .word_last      (word_last[1]),
    .word_abort     (word_abort[1]),
    .verdict_valid  (verdict_valid[1]),
    .verdict_ok     (verdict_ok[1]),
    .range_valid    (range_valid[1]),
    .range_ready    (range_ready[1]),
    .range_data     (range_data[1]),
    .range_last     (range_last[1]),
    .rbus_req_valid (rbus_req_valid[1]),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (rbus_rsp_valid[1]),
    .rbus_rsp_data  (rbus_rsp_data[1]),
    .mbist_en       (mbist_sync),
    .mbist_start    (link_mbist_start[1]),
    .mbist_done     (link_mbist_done[1]),
    .mbist_fail     (link_mbist_fail[1]),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rudp_link u_link2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_tdata     (link2_tdata),
    .link_tvalid    (link2_tvalid),
    .link_tlast     (link2_tlast),
    .link_tready    (link2_tready),
    .pkt_valid      (pkt_valid[2]),
    .pkt_ready      (pkt_ready[2]),
    .pkt_stream     (pkt_stream[2]),
    .pkt_offset     (pkt_offset[2]),
    .pkt_length     (pkt_length[2]),
    .word_valid     (word_valid[2]),
    .word_ready     (word_ready[2]),
    .word_data      (word_data[2]),
    .word_last      (word_last[2]),
    .word_abort     (word_abort[2]),
    .verdict_valid  (verdict_valid[2]),
    .verdict_ok     (verdict_ok[2]),
    .range_valid    (range_valid[2]),
    .range_ready    (range_ready[2]),
    .range_data     (range_data[2]),
    .range_last     (range_last[2]),
    .rbus_req_valid (rbus_req_valid[2]),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (rbus_rsp_valid[2]),
    .rbus_rsp_data  (rbus_rsp_data[2]),
    .mbist_en       (mbist_sync),
    .mbist_start    (link_mbist_start[2]),
    .mbist_done     (link_mbist_done[2]),
    .mbist_fail     (link_mbist_fail[2]),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  rudp_link u_link3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_tdata     (link3_tdata),
    .link_tvalid    (link3_tvalid),
    .link_tlast     (link3_tlast),
    .link_tready    (link3_tready),
    .pkt_valid      (pkt_valid[3]),
    .pkt_ready      (pkt_ready[3]),
    .pkt_stream     (pkt_stream[3]),
    .pkt_offset     (pkt_offset[3]),
    .pkt_length     (pkt_length[3]),
    .word_valid     (word_valid[3]),
    .word_ready     (word_ready[3]),
    .word_data      (word_data[3]),
    .word_last      (word_last[3]),
    .word_abort     (word_abort[3]),
    .verdict_valid  (verdict_valid[3]),
    .verdict_ok     (verdict_ok[3]),
    .range_valid    (range_valid[3]),
    .range_ready    (range_ready[3]),
    .range_data     (range_data[3]),
    .range_last     (range_last[3]),
    .rbus_req_valid (rbus_req_valid[3]),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (rbus_rsp_valid[3]),
    .rbus_rsp_data  (rbus_rsp_data[3]),
    .mbist_en       (mbist_sync),
    .mbist_start    (link_mbist_start[3]),
    .mbist_done     (link_mbist_done[3]),
    .mbist_fail     (link_mbist_fail[3]),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Top chains 16 to 18 (core_clk) and 19 (reg_clk) are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  assign top_scan_in = scan_in[19:16];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[19:16] = 4'd0;

  // link ports
  for (genvar l = 0; l < 4; l++) begin : g_port
    link_port u_port (
      .clk           (link_clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .pkt_valid     (pkt_valid[l]),
      .pkt_ready     (pkt_ready[l]),
      .pkt_stream    (pkt_stream[l]),
      .pkt_offset    (pkt_offset[l]),
      .pkt_length    (pkt_length[l]),
      .word_valid    (word_valid[l]),
      .word_ready    (word_ready[l]),
      .word_data     (word_data[l]),
      .word_last     (word_last[l]),
      .word_abort    (word_abort[l]),
      .verdict_valid (verdict_valid[l]),
      .verdict_ok    (verdict_ok[l]),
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
      .busy          (port_busy[l]),
      .active        (port_active[l])
    );
  end

  // descriptors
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
    .access_done    (desc_done),
    .access_dropped (desc_dropped),
    .init_done      (init_done),
    .link_init_done (link_init_done),
    .active         (table_active),
    .bist_en        (desc_bist_en),
    .bist_men       (desc_bist_men),
    .bist_wen       (desc_bist_wen),
    .bist_ren       (desc_bist_ren),
    .bist_addr      (desc_bist_addr),
    .bist_wdata     (desc_bist_wdata),
    .bist_wmask     (desc_bist_wmask),
    .macro_rdata    (desc_macro_rdata)
  );

  // host port
  host_writer u_host (
    .clk           (host_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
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
    .host_awaddr   (host_awaddr),
    .host_awid     (host_awid),
    .host_awvalid  (host_awvalid),
    .host_awready  (host_awready),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_wlast    (host_wlast),
    .host_wvalid   (host_wvalid),
    .host_wready   (host_wready),
    .host_bid      (host_bid),
    .host_bresp    (host_bresp),
    .host_bvalid   (host_bvalid),
    .host_bready   (host_bready),
    .error_clear   (error_clear),
    .error_valid   (error_valid),
    .error_info    (error_info),
    .busy_stream   (busy_stream),
    .busy          (host_busy),
    .beat_event    (beat_event),
    .error_event   (error_event),
    .reject_event  (reject_event),
    .active        (host_active)
  );

  // ranges and NACKs
  range_collector u_ranges (
    .clk         (nack_clk),
    .rst_n       (core_reset_n),
    .range_valid (range_valid),
    .range_ready (range_ready),
    .range_data  (range_data),
    .range_last  (range_last),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_take  (entry_take),
    .active      (collector_active)
  );

  range_queue u_queue (
    .clk           (nack_clk),
    .rst_n         (core_reset_n),
    .block         (block),
    .push_valid    (entry_valid),
    .push_data     (entry_data),
    .push_take     (entry_take),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .active        (queue_active),
    .bist_en       (queue_bist_en),
    .bist_a_men    (queue_bist_a_men),
    .bist_a_wen    (queue_bist_a_wen),
    .bist_a_ren    (queue_bist_a_ren),
    .bist_a_addr   (queue_bist_a_addr),
    .bist_a_wdata  (queue_bist_a_wdata),
    .bist_a_wmask  (queue_bist_a_wmask),
    .bist_b_men    (queue_bist_b_men),
    .bist_b_wen    (queue_bist_b_wen),
    .bist_b_ren    (queue_bist_b_ren),
    .bist_b_addr   (queue_bist_b_addr),
    .bist_b_wdata  (queue_bist_b_wdata),
    .bist_b_wmask  (queue_bist_b_wmask),
    .macro_a_rdata (queue_macro_a_rdata),
    .macro_b_rdata (queue_macro_b_rdata)
  );

  nack_builder u_nack (
    .clk           (nack_clk),
    .rst_n         (core_reset_n),
    .block         (block),
    .output_enable (nack_enable),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .shadow_write  (shadow_write),
    .shadow_stream (shadow_stream),
    .shadow_send   (shadow_send),
    .nack_tdata    (nack_tdata),
    .nack_tvalid   (nack_tvalid),
    .nack_tlast    (nack_tlast),
    .nack_tdest    (nack_tdest),
    .nack_tready   (nack_tready),
    .sent_event    (sent_event),
    .drop_event    (drop_event),
    .active        (nack_active)
  );

  // register port
  cfg_port u_cfg (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .request_rst_n    (port_reset_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  reg_fabric u_fabric (
    .clk            (fabric_clk),
    .rst_n          (core_reset_n),
    .block          (block),
    .request        (core_request),
    .write          (core_write),
    .address        (core_address),
    .wdata          (core_wdata),
    .acknowledge    (core_acknowledge),
    .rdata          (core_rdata),
    .desc_request   (desc_request),
    .desc_write     (desc_write),
    .desc_stream    (desc_stream),
    .desc_wdata     (desc_wdata),
    .desc_wmask     (desc_wmask),
    .desc_done      (desc_done),
    .desc_dropped   (desc_dropped),
    .desc_rdata     (read_word[0]),
    .init_done      (init_done),
    .link_init_done (link_init_done),
    .shadow_write   (shadow_write),
    .shadow_stream  (shadow_stream),
    .shadow_send    (shadow_send),
    .rbus_req_valid (rbus_req_valid),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (rbus_rsp_valid),
    .rbus_rsp_data  (rbus_rsp_data),
    .nack_enable    (nack_enable),
    .busy_stream    (busy_stream),
    .busy           (host_busy | |port_busy),
    .error_clear    (error_clear),
    .error_valid    (error_valid),
    .error_info     (error_info),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .beat_event     (beat_event),
    .sent_event     (sent_event),
    .drop_event     (drop_event),
    .reject_event   (reject_event),
    .error_event    (error_event),
    .active         (fabric_active)
  );

  // memory BIST
  top_mbist u_mbist (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .mbist_en           (mbist_sync),
    .done               (mbist_done),
    .fail               (mbist_fail),
    .busy               (mbist_busy),
    .link_start         (link_mbist_start),
    .link_done          (link_mbist_done),
    .link_fail          (link_mbist_fail),
    .desc_bist_en       (desc_bist_en),
    .desc_bist_men      (desc_bist_men),
    .desc_bist_wen      (desc_bist_wen),
    .desc_bist_ren      (desc_bist_ren),
    .desc_bist_addr     (desc_bist_addr),
    .desc_bist_wdata    (desc_bist_wdata),
    .desc_bist_wmask    (desc_bist_wmask),
    .desc_rdata         (desc_macro_rdata),
    .queue_bist_en      (queue_bist_en),
    .queue_bist_a_men   (queue_bist_a_men),
    .queue_bist_a_wen   (queue_bist_a_wen),
    .queue_bist_a_ren   (queue_bist_a_ren),
    .queue_bist_a_addr  (queue_bist_a_addr),
    .queue_bist_a_wdata (queue_bist_a_wdata),
    .queue_bist_a_wmask (queue_bist_a_wmask),
    .queue_bist_b_men   (queue_bist_b_men),
    .queue_bist_b_wen   (queue_bist_b_wen),
    .queue_bist_b_ren   (queue_bist_b_ren),
    .queue_bist_b_addr  (queue_bist_b_addr),
    .queue_bist_b_wdata (queue_bist_b_wdata),
    .queue_bist_b_wmask (queue_bist_b_wmask),
    .queue_a_rdata      (queue_macro_a_rdata),
    .queue_b_rdata      (queue_macro_b_rdata)
  );

endmodule
