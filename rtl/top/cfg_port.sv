// The register port in reg_clk and its crossing to core_clk. An access from
// the cfg_ handshake is held in reg_clk registers while an internal four-phase
// request and acknowledge, each through a synchronizer, carry it to the
// register fabric and bring back the read data, which the fabric holds stable
// until the request falls. Either reset clears the request, and a new one is
// raised only while the synchronized acknowledge is low, so the port never
// takes an acknowledge that the fabric gave before a reset.
module cfg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        request_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  logic request;
  logic acknowledge;

  // request toward core_clk
  sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (core_request)
  );

  // acknowledge toward reg_clk
  // It resets to 1, so after reg_rst_n no access starts before the fabric's
  // own acknowledge has been sampled. The fabric holds it high while it
  // finishes an access whose request fell early.
  sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  // A new access starts only once the acknowledge of the last one has fallen.
  // A core reset clears the request, so an acknowledge that was still in the
  // synchronizer completes nothing, and the access is sent again once the
  // acknowledge has drained.
  always_ff @(posedge reg_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else begin
      if (cfg_req && !request && !cfg_ack && !acknowledge)
        request <= 1'b1;
      if (request && acknowledge)
        request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (request && acknowledge) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= core_rdata;
      end
      if (cfg_ack && !cfg_req)
        cfg_ack <= 1'b0;
    end
  end

  // access held for the core side
  always_ff @(posedge reg_clk) begin
    if (cfg_req && !request && !cfg_ack && !acknowledge) begin
      core_write <= cfg_we;
      core_address <= cfg_addr;
      core_wdata <= cfg_wdata;
    end
  end

endmodule
