// Miter of the link clock control and a mutant of its register request
// front, in the top: the register fabric sends the request bytes, and the
// link registers serve the request. The mutant's request_write may differ
// from the original's only where nothing reads it.
//
// The fabric runs behind its root gate (wake[3] of rudp_top, with the
// access request and the other units' events as free terms), and the link
// registers behind the partition's root gate, which the clock control
// drives, with core_busy of rudp_link (the other units' busy flags free).
// One link registers unit serves both copies: it takes the original's
// request, and the miter asserts that the mutant's outputs equal the
// original's but request_write, and that request_write is equal in every
// cycle in which the link registers can read it (a request waiting while
// they are idle). Both partitions then behave alike. The fabric's access
// request and fields, its other links' answers, the arbiter's grants and
// every other input are free in every cycle. The clock runs from the proof's
// global clock, one edge every two steps; resets come through the top's
// reset synchronizer from a free pin, low in the first step.
module request_write_miter (
  input logic            rst_pin_n,
  input logic            block,
  input logic            request,
  input logic            write,
  input logic [15:0]     address,
  input logic [31:0]     wdata,
  input logic            desc_done,
  input logic            desc_dropped,
  input logic [63:0]     desc_rdata,
  input logic            init_done,
  input logic            link_init_done,
  input logic [3:1]      other_rsp_valid,
  input logic [3:1][7:0] other_rsp_data,
  input logic            other_wake,
  input logic            mbist_sync,
  input logic            link_tvalid,
  input logic            mbist_en,
  input logic            ageing,
  input logic            other_busy,
  input logic            sweep_done,
  input logic            bist_busy,
  input logic            register_grant,
  input logic            register_state_ready,
  input logic [63:0]     state_data,
  input logic [8:0]      count_events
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
      // Both copies start from one arbitrary state.
      start_equal: assume (original.request_addr == mutant.request_addr &&
                           original.request_wdata == mutant.request_wdata &&
                           original.u_root_gate.u_cell.enable_latched == mutant.u_root_gate.u_cell.enable_latched);
    end
  end

  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  // Register fabric behind its root gate
  logic            fabric_clk;
  logic            fabric_active;
  logic [3:0]      rbus_req_valid;
  logic [7:0]      rbus_req_data;
  logic [3:0]      rbus_rsp_valid;
  logic [3:0][7:0] rbus_rsp_data;
  logic            regs_rsp_valid;
  logic [7:0]      regs_rsp_data;

  assign rbus_rsp_valid = {other_rsp_valid, regs_rsp_valid};
  assign rbus_rsp_data  = {other_rsp_data, regs_rsp_data};

  clock_gate u_fabric_gate (
    .clk         (core_clk),
    .enable      (request | fabric_active | |rbus_rsp_valid | other_wake | mbist_sync | ~core_reset_n),
    .test_enable (1'b0),
    .gated_clk   (fabric_clk)
  );

  reg_fabric u_fabric (
    .clk            (fabric_clk),
    .rst_n          (core_reset_n),
    .block          (block),
    .request        (request),
    .write          (write),
    .address        (address),
    .wdata          (wdata),
    .acknowledge    (),
    .rdata          (),
    .desc_request   (),
    .desc_write     (),
    .desc_stream    (),
    .desc_wdata     (),
    .desc_wmask     (),
    .desc_done      (desc_done),
    .desc_dropped   (desc_dropped),
    .desc_rdata     (desc_rdata),
    .init_done      (init_done),
    .link_init_done (link_init_done),
    .shadow_write   (),
    .shadow_stream  (),
    .shadow_send    (),
    .rbus_req_valid (rbus_req_valid),
    .rbus_req_data  (rbus_req_data),
    .rbus_rsp_valid (rbus_rsp_valid),
    .rbus_rsp_data  (rbus_rsp_data),
    .nack_enable    (),
    .busy_stream    (),
    .busy           (1'b0),
    .error_clear    (),
    .error_valid    (1'b0),
    .error_info     (14'd0),
    .bist_done      (1'b0),
    .bist_fail      (1'b0),
    .beat_event     (1'b0),
    .sent_event     (1'b0),
    .drop_event     (1'b0),
    .reject_event   (2'd0),
    .error_event    (1'b0),
    .active         (fabric_active)
  );

  // Link 0's clock control, original and mutant
  typedef struct packed {
    logic        gated_clk;
    logic        awake;
    logic        tick;
    logic        mbist_enable;
    logic        request_valid;
    logic [11:2] request_addr;
    logic [31:0] request_wdata;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;
  logic     original_write;
  logic     mutant_write;
  logic     core_busy;
  logic     request_taken;

  link_clock_control original (
    .clk (core_clk), .rst_n (core_reset_n), .test_mode (1'b0), .link_tvalid,
    .rbus_req_valid (rbus_req_valid[0]), .rbus_req_data, .mbist_en, .core_busy, .ageing, .request_taken,
    .gated_clk (original_out.gated_clk), .awake (original_out.awake), .tick (original_out.tick),
    .mbist_enable (original_out.mbist_enable), .request_valid (original_out.request_valid),
    .request_write (original_write), .request_addr (original_out.request_addr),
    .request_wdata (original_out.request_wdata)
  );

  link_clock_control_mutant mutant (
    .clk (core_clk), .rst_n (core_reset_n), .test_mode (1'b0), .link_tvalid,
    .rbus_req_valid (rbus_req_valid[0]), .rbus_req_data, .mbist_en, .core_busy, .ageing, .request_taken,
    .gated_clk (mutant_out.gated_clk), .awake (mutant_out.awake), .tick (mutant_out.tick),
    .mbist_enable (mutant_out.mbist_enable), .request_valid (mutant_out.request_valid),
    .request_write (mutant_write), .request_addr (mutant_out.request_addr),
    .request_wdata (mutant_out.request_wdata)
  );

  // Link registers and core_busy of rudp_link, on the partition's gated clock
  logic regs_busy;

  always_ff @(posedge original_out.gated_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= !sweep_done || bist_busy || other_busy || regs_busy;
    end
  end

  link_regs u_regs (
    .clk                  (original_out.gated_clk),
    .rst_n                (core_reset_n),
    .request_valid        (original_out.request_valid),
    .request_write        (original_write),
    .request_addr         (original_out.request_addr),
    .request_wdata        (original_out.request_wdata),
    .request_taken        (request_taken),
    .rbus_rsp_valid       (regs_rsp_valid),
    .rbus_rsp_data        (regs_rsp_data),
    .sweep_done           (sweep_done),
    .bist_busy            (bist_busy),
    .register_request     (),
    .register_op          (),
    .register_stream      (),
    .register_word        (),
    .register_head        (),
    .register_highest     (),
    .register_grant       (register_grant),
    .register_state_ready (register_state_ready),
    .state_data           (state_data),
    .retry_ticks          (),
    .count_committed      (count_events[0]),
    .count_header_error   (count_events[1]),
    .count_duplicate      (count_events[2]),
    .count_beyond         (count_events[3]),
    .count_length_error   (count_events[4]),
    .count_rejected       (count_events[5]),
    .count_found          (count_events[6]),
    .count_sent           (count_events[7]),
    .count_lost           (count_events[8]),
    .busy                 (regs_busy)
  );

  // Outputs in every cycle, and request_write wherever it is read
  logic regs_idle;
  logic link0;

  assign regs_idle = u_regs.step == 3'd0;
  assign link0 = u_fabric.is_link && (u_fabric.link == 2'd0);

  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
    write_read_equal: assert (!(regs_idle && original_out.request_valid) || (original_write == mutant_write));
  end

  // Invariants
  always_comb begin
    state_equal: assert (original.byte_index == mutant.byte_index && original.tick_count == mutant.tick_count &&
                         original.u_root_gate.u_cell.enable_latched == mutant.u_root_gate.u_cell.enable_latched);
    write_kept: assert ((original_write == mutant_write) ||
                        (original.byte_index == 3'd0 && (!original_out.request_valid || request_taken)));
    taken_left_idle: assert (!request_taken || !regs_idle);
    answer_start: assert (u_regs.step <= 3'd5 && (regs_rsp_valid ? (u_regs.step == 3'd5) : (u_regs.answer_byte == 2'd0)));
    request_waits_idle: assert (!original_out.request_valid || regs_idle || request_taken);
    request_awake: assert (!original_out.request_valid || original_out.awake);
    regs_awake: assert (regs_idle || (core_busy && original_out.awake));
    // The fabric's transfer with link 0: its bytes, the request, and the answer
    frame_bus: assert ((u_fabric.state == 3'd3) ? (u_fabric.rbus_req_valid == (4'd1 << u_fabric.link) &&
                                                   u_fabric.frame_byte != 3'd0 &&
                                                   u_fabric.frame_byte <= u_fabric.frame_length) :
                       (u_fabric.rbus_req_valid == 4'd0 && u_fabric.frame_byte == 3'd0));
    answer_count: assert (u_fabric.state == 3'd4 || u_fabric.answer_byte == 2'd0);
    frame_link: assert (!(u_fabric.state inside {3'd3, 3'd4}) || u_fabric.is_link);
    frame_flag: assert (!(u_fabric.state == 3'd3 && u_fabric.frame_byte == 3'd1) ||
                        (rbus_req_data[7] == u_fabric.access_write));
    frame_idle: assert (!(u_fabric.state == 3'd3 && link0) ||
                        (regs_idle && !regs_rsp_valid && !original_out.request_valid && !request_taken &&
                         original.byte_index == u_fabric.frame_byte - 3'd1 &&
                         (u_fabric.frame_byte == 3'd1 ||
                          (original_write == u_fabric.access_write && mutant_write == u_fabric.access_write))));
    answer_wait: assert (!(u_fabric.state == 3'd4 && link0) ||
                         (u_fabric.answer_byte == u_regs.answer_byte && original.byte_index == 3'd0 &&
                          (!regs_idle || (original_out.request_valid && !request_taken))));
    link_quiet: assert ((u_fabric.state inside {3'd3, 3'd4} && link0) ||
                        (regs_idle && !regs_rsp_valid && !original_out.request_valid && !request_taken &&
                         original.byte_index == 3'd0));
  end

endmodule
