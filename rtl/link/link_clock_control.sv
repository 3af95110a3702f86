// The partition's always-on part and its root clock gate. It runs on the
// ungated clock, captures register request bytes while the gated logic
// sleeps, and opens the gate on input traffic, register requests, retry ticks
// and BIST. The gate closes once the gated logic reports that it is idle.
module link_clock_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        link_tvalid,
  input  logic        rbus_req_valid,
  input  logic [7:0]  rbus_req_data,
  input  logic        mbist_en,
  input  logic        core_busy,
  input  logic        ageing,
  input  logic        request_taken,
  output logic        gated_clk,
  output logic        awake,
  output logic        tick,
  output logic        mbist_enable,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata
);

  // Retry tick, one cycle in 256
  logic [7:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 8'd0;
      tick       <= 1'b0;
    end else begin
      tick_count <= tick_count + 8'd1;
      tick       <= (tick_count == 8'hFF);
    end
  end

  // BIST enable register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_enable <= 1'b0;
    end else begin
      mbist_enable <= mbist_en;
    end
  end

  // Register request front
  // Byte 0 carries the write flag and addr[11:8], byte 1 addr[7:0], and a
  // write adds four data bytes, least significant first.
  logic [2:0] byte_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index    <= 3'd0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      if (request_taken) begin
        request_valid <= 1'b0;
      end
      if (rbus_req_valid) begin
        case (byte_index)
          3'd0: begin
            request_write <= rbus_req_data[7];
            byte_index    <= 3'd1;
          end
          3'd1: begin
            if (request_write) begin
              byte_index <= 3'd2;
            end else begin
              byte_index    <= 3'd0;
              request_valid <= 1'b1;
            end
          end
          3'd5: begin
            byte_index    <= 3'd0;
            request_valid <= 1'b1;
          end
          default: begin
            byte_index <= byte_index + 3'd1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rbus_req_valid) begin
      if (byte_index == 3'd0) begin
        request_addr[11:8] <= rbus_req_data[3:0];
      end
      if (byte_index == 3'd1) begin
        request_addr[7:2] <= rbus_req_data[7:2];
      end
      if (byte_index >= 3'd2) begin
        request_wdata <= {rbus_req_data, request_wdata[31:8]};
      end
    end
  end

  // Wake and sleep
  // The gated logic leaves reset awake, so the initialization sweep runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b1;
    end else begin
      awake <= link_tvalid | rbus_req_valid | request_valid | mbist_en | mbist_enable | core_busy;
    end
  end

  // Root gate
  // A retry tick opens the gate for one cycle so that taken ranges keep
  // ageing while the partition sleeps.
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (awake | (tick & ageing)),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
