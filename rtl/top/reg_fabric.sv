// The core side of the register port: top registers and counters, descriptor
// access, and the byte-frame register bus to the four partitions. An access
// is taken when the synchronized request rises and acknowledged with its read
// data held until the request falls. A descriptor access, or a link access
// that needs the partition's tables, waits here until the sweep and memory
// BIST are over, and is dropped if the request falls first. Any other access,
// once taken, is finished, with the acknowledge held high from the fall of
// the request until it is done. A table access that BIST catches after it has
// started is dropped by the descriptor table or the partition, and answered
// as done with read data 0.
module reg_fabric (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            block,

  input  logic            request,
  input  logic            write,
  input  logic [15:0]     address,
  input  logic [31:0]     wdata,
  output logic            acknowledge,
  output logic [31:0]     rdata,

  output logic            desc_request,
  output logic            desc_write,
  output logic [5:0]      desc_stream,
  output logic [63:0]     desc_wdata,
  output logic [63:0]     desc_wmask,
  input  logic            desc_done,
  input  logic            desc_dropped,
  input  logic [63:0]     desc_rdata,
  input  logic            init_done,
  input  logic            link_init_done,

  output logic            shadow_write,
  output logic [5:0]      shadow_stream,
  output logic            shadow_send,

  output logic [3:0]      rbus_req_valid,
  output logic [7:0]      rbus_req_data,
  input  logic [3:0]      rbus_rsp_valid,
  input  logic [3:0][7:0] rbus_rsp_data,

  output logic            nack_enable,
  output logic [5:0]      busy_stream,
  input  logic            busy,
  output logic            error_clear,
  input  logic            error_valid,
  input  logic [13:0]     error_info,
  input  logic            bist_done,
  input  logic            bist_fail,

  input  logic            beat_event,
  input  logic            sent_event,
  input  logic            drop_event,
  input  logic [1:0]      reject_event,
  input  logic            error_event,
  output logic            active
);

  localparam logic [31:0] ID_VALUE = 32'h5255_4450;

  // link registers that use the partition's tables
  localparam logic [9:0] LINK_RESTART       = 10'h003;
  localparam logic [9:0] LINK_STATE_HEAD    = 10'h005;
  localparam logic [9:0] LINK_STATE_HIGHEST = 10'h006;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE,
    FRAME,
    ANSWER,
    DONE
  } state_t;

  state_t state;

  // access held in core_clk
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  // registers and counters
  logic [31:0] beats;
  logic [31:0] nacks;
  logic [31:0] ranges_dropped;
  logic [31:0] packets_rejected;
  logic [31:0] write_errors;
  logic [31:0] stage_low;
  logic [5:0]  stage_stream;
  logic        stage_valid;

  // decode
  logic        is_local;
  logic        is_table;
  logic        is_link;
  logic        is_high;
  logic        is_link_table;
  logic [1:0]  link;
  logic        table_direct;
  logic        stage_match;
  logic [31:0] local_rdata;
  logic [2:0]  frame_byte;
  logic [2:0]  frame_length;
  logic [7:0]  frame_data;
  logic [1:0]  answer_byte;
  logic        answer_valid;
  logic [7:0]  answer_data;

  assign is_local = access_address[15:10] == 6'd0;
  assign is_table = access_address[15:9] == 7'b0000_010;
  assign is_link = (access_address[15:12] != 4'd0) & (access_address[15:14] == 2'd0 | access_address[15:12] == 4'd4);
  assign link = 2'(access_address[15:12] - 4'd1);
  assign is_high = access_address[2];
  assign is_link_table = access_write ? (access_address[11:2] == LINK_RESTART)
                                      : (access_address[11:2] == LINK_STATE_HEAD ||
                                         access_address[11:2] == LINK_STATE_HIGHEST);
  assign table_direct = access_write & ~is_high;

  // descriptor access
  assign desc_write = access_write;
  assign desc_stream = access_address[8:3];
  assign stage_match = stage_valid & (stage_stream == desc_stream);
  assign desc_wdata = {access_wdata[31:30], 5'd0, access_wdata[24:0], stage_low};
  assign desc_wmask = {{32{1'b1}}, {32{stage_match}}};
  assign shadow_stream = desc_stream;
  assign shadow_send = access_wdata[31] & access_wdata[30];

  // top registers, read
  always_comb begin
    case (access_address[9:2])
      8'h00: local_rdata = ID_VALUE;
      8'h01: local_rdata = {31'd0, nack_enable};
      8'h02: local_rdata = {28'd0, bist_fail, bist_done, error_valid, init_done};
      8'h03: local_rdata = {18'd0, error_info};
      8'h04: local_rdata = {26'd0, busy_stream};
      8'h05: local_rdata = {31'd0, busy};
      8'h08: local_rdata = beats;
      8'h09: local_rdata = nacks;
      8'h0A: local_rdata = ranges_dropped;
      8'h0B: local_rdata = packets_rejected;
      8'h0C: local_rdata = write_errors;
      default: local_rdata = 32'd0;
    endcase
  end

  // register bus frame and answer
  always_comb begin
    case (frame_byte)
      3'd0: frame_data = {access_write, 3'b000, access_address[11:8]};
      3'd1: frame_data = access_address[7:0];
      3'd2: frame_data = access_wdata[7:0];
      3'd3: frame_data = access_wdata[15:8];
      3'd4: frame_data = access_wdata[23:16];
      default: frame_data = access_wdata[31:24];
    endcase
  end

  assign frame_length = access_write ? 3'd6 : 3'd2;
  assign answer_valid = rbus_rsp_valid[link];
  assign answer_data = rbus_rsp_data[link];

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      desc_request <= 1'b0;
      shadow_write <= 1'b0;
      error_clear <= 1'b0;
      rbus_req_valid <= 4'd0;
      frame_byte <= 3'd0;
      answer_byte <= 2'd0;
      nack_enable <= 1'b1;
      busy_stream <= 6'd0;
      stage_valid <= 1'b0;
    end else begin
      shadow_write <= 1'b0;
      error_clear <= 1'b0;

      // request cut by reg_rst_n while we finish the access
      if (!request && (state == TABLE || state == FRAME || state == ANSWER))
        acknowledge <= 1'b1;

      case (state)
        IDLE: begin
          if (request)
            state <= DECODE;
        end

        DECODE: begin
          if (is_local) begin
            if (access_write && access_address[9:2] == 8'h01)
              nack_enable <= access_wdata[0];
            if (access_write && access_address[9:2] == 8'h02)
              error_clear <= access_wdata[1];
            if (access_write && access_address[9:2] == 8'h04)
              busy_stream <= access_wdata[5:0];
            acknowledge <= 1'b1;
            state <= DONE;
          end else if (is_table && table_direct) begin
            stage_valid <= 1'b1;
            acknowledge <= 1'b1;
            state <= DONE;
          end else if (is_table) begin
            if (!request) begin
              state <= IDLE;
            end else if (init_done && !block) begin
              desc_request <= 1'b1;
              state <= TABLE;
            end
          end else if (is_link) begin
            if (is_link_table && !request) begin
              state <= IDLE;
            end else if (!is_link_table || (link_init_done && !block)) begin
              rbus_req_valid[link] <= 1'b1;
              frame_byte <= 3'd1;
              answer_byte <= 2'd0;
              state <= FRAME;
            end
          end else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        TABLE: begin
          if (desc_done) begin
            desc_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
            if (access_write) begin
              stage_valid <= 1'b0;
              shadow_write <= 1'b1;
            end
          end else if (desc_dropped) begin
            desc_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        FRAME: begin
          if (frame_byte == frame_length) begin
            rbus_req_valid <= 4'd0;
            frame_byte <= 3'd0;
            state <= ANSWER;
          end else begin
            frame_byte <= frame_byte + 3'd1;
          end
        end

        ANSWER: begin
          if (answer_valid) begin
            answer_byte <= answer_byte + 2'd1;
            if (answer_byte == 2'd3) begin
              acknowledge <= 1'b1;
              state <= DONE;
            end
          end
        end

        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held access, staged low half and read data
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_write <= write;
      access_address <= address;
      access_wdata <= wdata;
    end

    if (state == DECODE && is_table && table_direct) begin
      stage_low <= access_wdata;
      stage_stream <= desc_stream;
    end

    if (state == DECODE && (is_local || !(is_table || is_link)))
      rdata <= access_write ? 32'd0 : (is_local ? local_rdata : 32'd0);
    else if (state == DECODE && is_table && table_direct)
      rdata <= 32'd0;
    else if (state == TABLE && desc_done)
      rdata <= access_write ? 32'd0 : (is_high ? desc_rdata[63:32] : desc_rdata[31:0]);
    else if (state == TABLE && desc_dropped)
      rdata <= 32'd0;
    else if (state == ANSWER && answer_valid)
      rdata <= (access_write && answer_byte == 2'd3) ? 32'd0 : {answer_data, rdata[31:8]};

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rbus_req_data <= 8'd0;
    else if ((state == DECODE && is_link) || state == FRAME)
      rbus_req_data <= frame_data;
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= 32'd0;
      nacks <= 32'd0;
      ranges_dropped <= 32'd0;
      packets_rejected <= 32'd0;
      write_errors <= 32'd0;
    end else begin
      beats <= beats + 32'(beat_event);
      nacks <= nacks + 32'(sent_event);
      ranges_dropped <= ranges_dropped + 32'(drop_event);
      packets_rejected <= packets_rejected + 32'(reject_event[0]) + 32'(reject_event[1]);
      write_errors <= write_errors + 32'(error_event);
    end
  end

  assign active = (state != IDLE) | acknowledge | shadow_write | error_clear;

endmodule
