// Link partition: one MAC's packets into the payload buffer, the stream
// tables and the pending ranges.
module rudp_link #(
  parameter int PENDING_RANGES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] link_tdata,
  input  logic        link_tvalid,
  input  logic        link_tlast,
  output logic        link_tready,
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
  input  logic        verdict_valid,
  input  logic        verdict_ok,
  output logic        range_valid,
  input  logic        range_ready,
  output logic [15:0] range_data,
  output logic        range_last,
  input  logic        rbus_req_valid,
  input  logic [7:0]  rbus_req_data,
  output logic        rbus_rsp_valid,
  output logic [7:0]  rbus_rsp_data,
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode
);

  // Scan chains are stitched after synthesis, which connects scan_in and
  // scan_en.
  assign scan_out = 4'd0;

  // Always-on part and root gate
  logic        clk;
  logic        awake;
  logic        tick;
  logic        mbist_enable;
  logic        core_busy;
  logic        ageing;
  logic        request_valid;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_taken;

  link_clock_control u_clock_control (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .link_tvalid    (link_tvalid),
    .rbus_req_valid (rbus_req_valid),
    .rbus_req_data  (rbus_req_data),
    .mbist_en       (mbist_en),
    .core_busy      (core_busy),
    .ageing         (ageing),
    .request_taken  (request_taken),
    .gated_clk      (clk),
    .awake          (awake),
    .tick           (tick),
    .mbist_enable   (mbist_enable),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata)
  );

  // Enables
  logic bist_busy;
  logic sweep_done;
  logic table_enable;

  assign table_enable = sweep_done && !bist_busy;

  // Macro ports
  logic        state_en;
  logic        state_we;
  logic [5:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic [63:0] state_rdata;
  logic        bitmap_en;
  logic        bitmap_we;
  logic [8:0]  bitmap_addr;
  logic [63:0] bitmap_wdata;
  logic [63:0] bitmap_wmask;
  logic [63:0] bitmap_rdata;
  logic        payload_a_en;
  logic [8:0]  payload_a_addr;
  logic [31:0] payload_a_wdata;
  logic [31:0] payload_a_rdata;
  logic        payload_b_en;
  logic [8:0]  payload_b_addr;
  logic [31:0] payload_b_rdata;

  // Link input
  logic        header_read;
  logic        header_waiting;
  logic        header_cancelled;
  logic        restart_write;
  logic [5:0]  restart_stream;
  logic [5:0]  header_stream;
  logic [31:0] header_seq;
  logic        header_end;
  logic        header_good;
  logic        decision;
  logic        packet_accept;
  logic        packet_entry;
  logic        queue_full;
  logic        packet_end;
  logic        packet_length_ok;
  logic [5:0]  record_stream;
  logic [31:0] record_offset;
  logic [10:0] record_length;
  logic        payload_write;
  logic [31:0] payload_data;
  logic        payload_end;
  logic        payload_abort;
  logic        payload_room;
  logic        end_room;
  logic        count_header_error;
  logic        count_length_error;
  logic        rx_busy;

  link_rx u_link_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .enable             (table_enable),
    .awake              (awake),
    .link_tdata         (link_tdata),
    .link_tvalid        (link_tvalid),
    .link_tlast         (link_tlast),
    .link_tready        (link_tready),
    .restart_write      (restart_write),
    .restart_stream     (restart_stream),
    .header_read        (header_read),
    .header_stream      (header_stream),
    .header_waiting     (header_waiting),
    .header_cancelled   (header_cancelled),
    .header_seq         (header_seq),
    .header_end         (header_end),
    .header_good        (header_good),
    .packet_accept      (packet_accept),
    .packet_entry       (packet_entry),
    .queue_full         (queue_full),
    .packet_end         (packet_end),
    .packet_length_ok   (packet_length_ok),
    .record_stream      (record_stream),
    .record_offset      (record_offset),
    .record_length      (record_length),
    .payload_write      (payload_write),
    .payload_data       (payload_data),
    .payload_end        (payload_end),
    .payload_abort      (payload_abort),
    .payload_room       (payload_room),
    .end_room           (end_room),
    .count_header_error (count_header_error),
    .count_length_error (count_length_error),
    .busy               (rx_busy)
  );

  // Table arbiter
  logic        commit_request;
  logic [5:0]  commit_stream;
  logic [31:0] commit_highest;
  logic        commit_set_bit;
  logic [8:0]  commit_position;
  logic        commit_grant;
  logic        register_request;
  logic [1:0]  register_op;
  logic [5:0]  register_stream;
  logic [2:0]  register_word;
  logic [31:0] register_head;
  logic [31:0] register_highest;
  logic        register_grant;
  logic        scan_request;
  logic [1:0]  scan_op;
  logic [5:0]  scan_stream;
  logic [2:0]  scan_word;
  logic [31:0] scan_head;
  logic        scan_clear;
  logic        scan_grant;
  logic [63:0] state_data;
  logic        header_capture;
  logic        scan_state_ready;
  logic        scan_word_capture;
  logic        register_state_ready;

  table_arbiter u_table_arbiter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bist_busy            (bist_busy),
    .sweep_done           (sweep_done),
    .header_read          (header_read),
    .header_stream        (header_stream),
    .header_word          (header_seq[8:6]),
    .commit_request       (commit_request),
    .commit_stream        (commit_stream),
    .commit_highest       (commit_highest),
    .commit_set_bit       (commit_set_bit),
    .commit_position      (commit_position),
    .commit_grant         (commit_grant),
    .register_request     (register_request),
    .register_op          (register_op),
    .register_stream      (register_stream),
    .register_word        (register_word),
    .register_head        (register_head),
    .register_highest     (register_highest),
    .register_grant       (register_grant),
    .scan_request         (scan_request),
    .scan_op              (scan_op),
    .scan_stream          (scan_stream),
    .scan_word            (scan_word),
    .scan_head            (scan_head),
    .scan_clear           (scan_clear),
    .scan_grant           (scan_grant),
    .state_data           (state_data),
    .header_capture       (header_capture),
    .scan_state_ready     (scan_state_ready),
    .scan_word_capture    (scan_word_capture),
    .register_state_ready (register_state_ready),
    .restart_write        (restart_write),
    .restart_stream       (restart_stream),
    .state_en             (state_en),
    .state_we             (state_we),
    .state_addr           (state_addr),
    .state_wdata          (state_wdata),
    .state_wmask          (state_wmask),
    .state_rdata          (state_rdata),
    .bitmap_en            (bitmap_en),
    .bitmap_we            (bitmap_we),
    .bitmap_addr          (bitmap_addr),
    .bitmap_wdata         (bitmap_wdata),
    .bitmap_wmask         (bitmap_wmask)
  );

  // Arrival
  logic count_committed;
  logic count_duplicate;
  logic count_beyond;
  logic count_rejected;
  logic arrival_changed;
  logic arrival_busy;

  arrival u_arrival (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .header_read      (header_read),
    .header_waiting   (header_waiting),
    .header_cancelled (header_cancelled),
    .header_stream    (header_stream),
    .header_seq       (header_seq),
    .header_end       (header_end),
    .header_good      (header_good),
    .header_capture   (header_capture),
    .state_data       (state_data),
    .bitmap_rdata     (bitmap_rdata),
    .decision         (decision),
    .packet_accept    (packet_accept),
    .packet_entry     (packet_entry),
    .packet_end       (packet_end),
    .packet_length_ok (packet_length_ok),
    .queue_full       (queue_full),
    .verdict_valid    (verdict_valid),
    .verdict_ok       (verdict_ok),
    .restart_write    (restart_write),
    .restart_stream   (restart_stream),
    .commit_request   (commit_request),
    .commit_stream    (commit_stream),
    .commit_highest   (commit_highest),
    .commit_set_bit   (commit_set_bit),
    .commit_position  (commit_position),
    .commit_grant     (commit_grant),
    .count_committed  (count_committed),
    .count_duplicate  (count_duplicate),
    .count_beyond     (count_beyond),
    .count_rejected   (count_rejected),
    .changed          (arrival_changed),
    .busy             (arrival_busy)
  );

  // Payload
  logic payload_busy;

  payload_path u_payload_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (!bist_busy),
    .write_valid   (payload_write),
    .write_data    (payload_data),
    .write_end     (payload_end),
    .write_abort   (payload_abort),
    .write_room    (payload_room),
    .end_room      (end_room),
    .record_push   (decision && packet_accept),
    .record_stream (record_stream),
    .record_offset (record_offset),
    .record_length (record_length),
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
    .a_en          (payload_a_en),
    .a_addr        (payload_a_addr),
    .a_wdata       (payload_a_wdata),
    .b_en          (payload_b_en),
    .b_addr        (payload_b_addr),
    .b_rdata       (payload_b_rdata),
    .busy          (payload_busy)
  );

  // Gap scanner and pending ranges
  logic        event_valid;
  logic        event_ready;
  logic [5:0]  event_stream;
  logic [31:0] event_value;
  logic [9:0]  event_count;
  logic        event_run;
  logic        event_head;
  logic        scanner_quiet;
  logic        pending_changed;
  logic        pending_busy;
  logic [7:0]  retry_ticks;
  logic        count_found;
  logic        count_sent;
  logic        count_lost;

  gap_scanner u_gap_scanner (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (table_enable),
    .scan_request      (scan_request),
    .scan_op           (scan_op),
    .scan_stream       (scan_stream),
    .scan_word         (scan_word),
    .scan_head         (scan_head),
    .scan_clear        (scan_clear),
    .scan_grant        (scan_grant),
    .scan_state_ready  (scan_state_ready),
    .state_data        (state_data),
    .scan_word_capture (scan_word_capture),
    .bitmap_rdata      (bitmap_rdata),
    .restart_write     (restart_write),
    .restart_stream    (restart_stream),
    .outside_change    (arrival_changed || pending_changed || restart_write),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_stream      (event_stream),
    .event_value       (event_value),
    .event_count       (event_count),
    .event_run         (event_run),
    .event_head        (event_head),
    .quiet             (scanner_quiet)
  );

  pending_ranges #(
    .ENTRIES (PENDING_RANGES)
  ) u_pending_ranges (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .event_stream   (event_stream),
    .event_value    (event_value),
    .event_count    (event_count),
    .event_run      (event_run),
    .event_head     (event_head),
    .restart_write  (restart_write),
    .restart_stream (restart_stream),
    .tick           (tick),
    .retry_ticks    (retry_ticks),
    .range_valid    (range_valid),
    .range_ready    (range_ready),
    .range_data     (range_data),
    .range_last     (range_last),
    .count_found    (count_found),
    .count_sent     (count_sent),
    .count_lost     (count_lost),
    .changed        (pending_changed),
    .busy           (pending_busy),
    .ageing         (ageing)
  );

  // Registers
  logic regs_busy;

  link_regs u_link_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .request_taken        (request_taken),
    .rbus_rsp_valid       (rbus_rsp_valid),
    .rbus_rsp_data        (rbus_rsp_data),
    .sweep_done           (sweep_done),
    .bist_busy            (bist_busy),
    .register_request     (register_request),
    .register_op          (register_op),
    .register_stream      (register_stream),
    .register_word        (register_word),
    .register_head        (register_head),
    .register_highest     (register_highest),
    .register_grant       (register_grant),
    .register_state_ready (register_state_ready),
    .state_data           (state_data),
    .retry_ticks          (retry_ticks),
    .count_committed      (count_committed),
    .count_header_error   (count_header_error),
    .count_duplicate      (count_duplicate),
    .count_beyond         (count_beyond),
    .count_length_error   (count_length_error),
    .count_rejected       (count_rejected),
    .count_found          (count_found),
    .count_sent           (count_sent),
    .count_lost           (count_lost),
    .busy                 (regs_busy)
  );

  // Sleep request
  // The gate may close only when no unit has work left and the scanner has
  // made a full pass without a change.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= !sweep_done || bist_busy || mbist_enable || rx_busy || arrival_busy ||
                   payload_busy || pending_busy || !scanner_quiet || regs_busy;
    end
  end

  // Memory BIST
  logic        bitmap_bist_en;
  logic        bitmap_bist_men;
  logic        bitmap_bist_wen;
  logic        bitmap_bist_ren;
  logic [8:0]  bitmap_bist_addr;
  logic [63:0] bitmap_bist_wdata;
  logic [63:0] bitmap_bist_wmask;
  logic        state_bist_en;
  logic        state_bist_men;
  logic        state_bist_wen;
  logic        state_bist_ren;
  logic [5:0]  state_bist_addr;
  logic [63:0] state_bist_wdata;
  logic [63:0] state_bist_wmask;
  logic        payload_bist_en;
  logic        payload_bist_a_men;
  logic        payload_bist_a_wen;
  logic        payload_bist_a_ren;
  logic [8:0]  payload_bist_a_addr;
  logic [31:0] payload_bist_a_wdata;
  logic [31:0] payload_bist_a_wmask;
  logic        payload_bist_b_men;
  logic        payload_bist_b_wen;
  logic        payload_bist_b_ren;
  logic [8:0]  payload_bist_b_addr;
  logic [31:0] payload_bist_b_wdata;
  logic [31:0] payload_bist_b_wmask;

  link_mbist u_link_mbist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_en             (mbist_enable),
    .start                (mbist_start),
    .done                 (mbist_done),
    .fail                 (mbist_fail),
    .busy                 (bist_busy),
    .bitmap_bist_en       (bitmap_bist_en),
    .bitmap_bist_men      (bitmap_bist_men),
    .bitmap_bist_wen      (bitmap_bist_wen),
    .bitmap_bist_ren      (bitmap_bist_ren),
    .bitmap_bist_addr     (bitmap_bist_addr),
    .bitmap_bist_wdata    (bitmap_bist_wdata),
    .bitmap_bist_wmask    (bitmap_bist_wmask),
    .bitmap_rdata         (bitmap_rdata),
    .state_bist_en        (state_bist_en),
    .state_bist_men       (state_bist_men),
    .state_bist_wen       (state_bist_wen),
    .state_bist_ren       (state_bist_ren),
    .state_bist_addr      (state_bist_addr),
    .state_bist_wdata     (state_bist_wdata),
    .state_bist_wmask     (state_bist_wmask),
    .state_rdata          (state_rdata),
    .payload_bist_en      (payload_bist_en),
    .payload_bist_a_men   (payload_bist_a_men),
    .payload_bist_a_wen   (payload_bist_a_wen),
    .payload_bist_a_ren   (payload_bist_a_ren),
    .payload_bist_a_addr  (payload_bist_a_addr),
    .payload_bist_a_wdata (payload_bist_a_wdata),
    .payload_bist_a_wmask (payload_bist_a_wmask),
    .payload_bist_b_men   (payload_bist_b_men),
    .payload_bist_b_wen   (payload_bist_b_wen),
    .payload_bist_b_ren   (payload_bist_b_ren),
    .payload_bist_b_addr  (payload_bist_b_addr),
    .payload_bist_b_wdata (payload_bist_b_wdata),
    .payload_bist_b_wmask (payload_bist_b_wmask),
    .payload_a_rdata      (payload_a_rdata),
    .payload_b_rdata      (payload_b_rdata)
  );

  // Macros
  sram_sp_64x64 u_state (
    .clk        (clk),
    .en         (state_en),
    .we         (state_we),
    .addr       (state_addr),
    .wdata      (state_wdata),
    .wmask      (state_wmask),
    .rdata      (state_rdata),
    .bist_en    (state_bist_en),
    .bist_men   (state_bist_men),
    .bist_wen   (state_bist_wen),
    .bist_ren   (state_bist_ren),
    .bist_addr  (state_bist_addr),
    .bist_wdata (state_bist_wdata),
    .bist_wmask (state_bist_wmask)
  );

  sram_sp_512x64 u_bitmap (
    .clk        (clk),
    .en         (bitmap_en),
    .we         (bitmap_we),
    .addr       (bitmap_addr),
    .wdata      (bitmap_wdata),
    .wmask      (bitmap_wmask),
    .rdata      (bitmap_rdata),
    .bist_en    (bitmap_bist_en),
    .bist_men   (bitmap_bist_men),
    .bist_wen   (bitmap_bist_wen),
    .bist_ren   (bitmap_bist_ren),
    .bist_addr  (bitmap_bist_addr),
    .bist_wdata (bitmap_bist_wdata),
    .bist_wmask (bitmap_bist_wmask)
  );

  sram_dp_512x32 u_payload (
    .clk          (clk),
    .a_en         (payload_a_en),
    .a_we         (1'b1),
    .a_addr       (payload_a_addr),
    .a_wdata      (payload_a_wdata),
    .a_wmask      ({32{1'b1}}),
    .a_rdata      (payload_a_rdata),
    .b_en         (payload_b_en),
    .b_we         (1'b0),
    .b_addr       (payload_b_addr),
    .b_wdata      (32'd0),
    .b_wmask      (32'd0),
    .b_rdata      (payload_b_rdata),
    .bist_en      (payload_bist_en),
    .bist_a_men   (payload_bist_a_men),
    .bist_a_wen   (payload_bist_a_wen),
    .bist_a_ren   (payload_bist_a_ren),
    .bist_a_addr  (payload_bist_a_addr),
    .bist_a_wdata (payload_bist_a_wdata),
    .bist_a_wmask (payload_bist_a_wmask),
    .bist_b_men   (payload_bist_b_men),
    .bist_b_wen   (payload_bist_b_wen),
    .bist_b_ren   (payload_bist_b_ren),
    .bist_b_addr  (payload_bist_b_addr),
    .bist_b_wdata (payload_bist_b_wdata),
    .bist_b_wmask (payload_bist_b_wmask)
  );

endmodule
