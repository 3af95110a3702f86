// Miter of the register port and a mutant of it that takes the register
// address again while cfg_ack is high
//
// The host keeps the four-phase handshake of the Cordonbleu-RUDP interface,
// section Register port: cfg_addr is stable while cfg_req is high, and cfg_req stays
// high until cfg_ack rises, unless reg_rst_n abandons the access. core_address
// is loaded in reg_clk from reg_clk signals alone, and the acknowledge that it
// waits for comes through the port's own synchronizer, so core_acknowledge is
// left free and core_clk is tied to reg_clk: the core side is the same logic
// with equal inputs in both copies at any clock ratio. request_rst_n, the
// request's own reset (port_reset_n of clock_reset), is a free input too.
module cfg_port_miter (
  input logic        clk,
  input logic        reg_rst_n,
  input logic        request_rst_n,
  input logic        core_rst_n,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        core_acknowledge,
  input logic [31:0] core_rdata
);

  typedef struct packed {
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        core_request;
    logic        core_write;
    logic [15:0] core_address;
    logic [31:0] core_wdata;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  cfg_port original (
    .reg_clk (clk), .reg_rst_n, .request_rst_n, .core_clk (clk), .core_rst_n,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata,
    .cfg_ack      (original_out.cfg_ack),
    .cfg_rdata    (original_out.cfg_rdata),
    .core_request (original_out.core_request),
    .core_write   (original_out.core_write),
    .core_address (original_out.core_address),
    .core_wdata   (original_out.core_wdata),
    .core_acknowledge, .core_rdata
  );

  cfg_port_mutant mutant (
    .reg_clk (clk), .reg_rst_n, .request_rst_n, .core_clk (clk), .core_rst_n,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata,
    .cfg_ack      (mutant_out.cfg_ack),
    .cfg_rdata    (mutant_out.cfg_rdata),
    .core_request (mutant_out.core_request),
    .core_write   (mutant_out.core_write),
    .core_address (mutant_out.core_address),
    .core_wdata   (mutant_out.core_wdata),
    .core_acknowledge, .core_rdata
  );

  // Every register
`define CFG_PORT_STATE(copy) { \
    copy.request, copy.cfg_ack, copy.cfg_rdata, copy.core_write, copy.core_address, copy.core_wdata, \
    copy.u_request_sync.meta, copy.u_request_sync.q, copy.u_acknowledge_sync.meta, copy.u_acknowledge_sync.q}

  // The host's request in the cycle before
  logic        first = 1'b1;
  logic        held_req;
  logic [15:0] held_addr;
  logic        held_ack;
  logic        held_reset;

  always_ff @(posedge clk) begin
    first      <= 1'b0;
    held_req   <= cfg_req;
    held_addr  <= cfg_addr;
    held_ack   <= original_out.cfg_ack;
    held_reset <= !reg_rst_n;
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!reg_rst_n && !request_rst_n && !core_rst_n);
      start_equal: assume (`CFG_PORT_STATE(original) == `CFG_PORT_STATE(mutant));
    end else begin
      if (held_req && cfg_req) begin
        address_stable: assume (cfg_addr == held_addr);
      end
      if (held_req && !held_ack && !held_reset && reg_rst_n) begin
        request_held: assume (cfg_req);
      end
    end
  end

  // Outputs in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

  // Invariants
  // The internal request falls as cfg_ack rises, and rises only while
  // cfg_ack is low. The mutant takes the address again only while cfg_ack is high, and so
  // within the request that raised cfg_ack, whose address both copies took
  // when the internal request rose and which has not changed since.
  always_comb begin
    state_equal: assert (`CFG_PORT_STATE(original) == `CFG_PORT_STATE(mutant));
    one_phase: assert (!(original.request && original.cfg_ack));
    if (!first && (original.request || original.cfg_ack)) begin
      request_seen: assert (held_req && (original.core_address == held_addr));
    end
  end

endmodule
