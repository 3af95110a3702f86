// Clock gating of the register fabric: in a cycle in which its root gate
// would close, no register of the fabric changes at the next edge.
//
// The fabric runs from gated_clk[3] of clock_reset, whose enable is wake[3]
// of rudp_top (the sum below, a copy of that assignment), memory BIST or
// reset. The gate passes the edge that ends a cycle if its enable was high
// in that cycle. If the fabric keeps every register in each cycle in which
// wake[3] is low, it runs the same with the gate open in those cycles, which
// is what mutant 23 of the top does. The fabric here sees every edge; every
// input is free.
//
// The fabric checked is reg_fabric_mutant, the copy that mutant_proof.py
// builds: the RTL unchanged for the proof, or with a mutation for the
// check's bad case.
module reg_fabric_gate (
  input logic            clk,
  input logic            rst_n,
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
  input logic [3:0]      rbus_rsp_valid,
  input logic [3:0][7:0] rbus_rsp_data,
  input logic            busy,
  input logic            error_valid,
  input logic [13:0]     error_info,
  input logic            bist_done,
  input logic            bist_fail,
  input logic            beat_event,
  input logic            sent_event,
  input logic            drop_event,
  input logic [1:0]      reject_event,
  input logic            error_event
);

  logic active;

  reg_fabric_mutant fabric (
    .clk, .rst_n, .block, .request, .write, .address, .wdata,
    .acknowledge (), .rdata (),
    .desc_request (), .desc_write (), .desc_stream (), .desc_wdata (), .desc_wmask (),
    .desc_done, .desc_dropped, .desc_rdata, .init_done, .link_init_done,
    .shadow_write (), .shadow_stream (), .shadow_send (),
    .rbus_req_valid (), .rbus_req_data (), .rbus_rsp_valid, .rbus_rsp_data,
    .nack_enable (), .busy_stream (), .busy, .error_clear (), .error_valid, .error_info,
    .bist_done, .bist_fail,
    .beat_event, .sent_event, .drop_event, .reject_event, .error_event,
    .active
  );

  // wake[3] of rudp_top
  logic wake;

  assign wake = request | active | |rbus_rsp_valid | beat_event | error_event | |reject_event | sent_event | drop_event;

  // Every register of the fabric
`define FABRIC_STATE { \
    fabric.state, fabric.acknowledge, fabric.desc_request, fabric.shadow_write, fabric.error_clear, \
    fabric.rbus_req_valid, fabric.frame_byte, fabric.answer_byte, fabric.nack_enable, fabric.busy_stream, \
    fabric.stage_valid, fabric.access_write, fabric.access_address, fabric.access_wdata, fabric.stage_low, \
    fabric.stage_stream, fabric.rdata, fabric.rbus_req_data, fabric.beats, fabric.nacks, fabric.ranges_dropped, \
    fabric.packets_rejected, fabric.write_errors}

  // 311 bits: the widths of the registers above, in order
  logic [310:0] fabric_state;
  logic [310:0] state_before;
  logic         closed_before;
  logic         first = 1'b1;

  assign fabric_state = `FABRIC_STATE;

  always_ff @(posedge clk) begin
    first         <= 1'b0;
    state_before  <= fabric_state;
    closed_before <= rst_n && !wake;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
    end
  end

  always_comb begin
    if (!first && closed_before && rst_n) begin
      held_while_closed: assert (fabric_state == state_before);
    end
  end

endmodule
