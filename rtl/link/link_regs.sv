// Link registers, counters and the stream restart. A request captured by
// the always-on front is served here, with table reads and the restart going
// through the arbiter. The restart clears the stream's eight bitmap words and
// then writes head and highest = head - 1 together. A table operation that
// memory BIST catches is dropped and answered at once (a read with 0), since
// BIST fills the tables with test data and the register port must not wait
// for mbist_en to fall.
module link_regs (
  input  logic        clk,
  input  logic        rst_n,

  // request from the front
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        request_taken,

  output logic        rbus_rsp_valid,
  output logic [7:0]  rbus_rsp_data,

  input  logic        sweep_done,
  input  logic        bist_busy,

  // table operations
  output logic        register_request,
  output logic [1:0]  register_op,
  output logic [5:0]  register_stream,
  output logic [2:0]  register_word,
  output logic [31:0] register_head,
  output logic [31:0] register_highest,
  input  logic        register_grant,
  input  logic        register_state_ready,
  input  logic [63:0] state_data,

  output logic [7:0]  retry_ticks,

  // counter events
  input  logic        count_committed,
  input  logic        count_header_error,
  input  logic        count_duplicate,
  input  logic        count_beyond,
  input  logic        count_length_error,
  input  logic        count_rejected,
  input  logic        count_found,
  input  logic        count_sent,
  input  logic        count_lost,

  output logic        busy
);

  localparam logic [1:0] REGISTER_READ_STATE  = 2'd0;
  localparam logic [1:0] REGISTER_CLEAR_WORD  = 2'd1;
  localparam logic [1:0] REGISTER_WRITE_STATE = 2'd2;

  localparam logic [9:0] RETRY_TICKS       = 10'h000;
  localparam logic [9:0] STATUS            = 10'h001;
  localparam logic [9:0] RESTART_HEAD      = 10'h002;
  localparam logic [9:0] RESTART           = 10'h003;
  localparam logic [9:0] STATE_SELECT      = 10'h004;
  localparam logic [9:0] STATE_HEAD        = 10'h005;
  localparam logic [9:0] STATE_HIGHEST     = 10'h006;
  localparam logic [9:0] PACKETS_COMMITTED = 10'h008;

  typedef enum logic [2:0] {
    IDLE,
    TABLE_READ,
    TABLE_WAIT,
    RESTART_CLEAR,
    RESTART_STATE,
    ANSWER
  } step_t;

  step_t step;

  // Counters
  // From PACKETS_COMMITTED at 0x020 to RANGES_LOST at 0x040, in the order of
  // the register table.
  localparam int COUNTERS = 9;

  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  assign counter_event = {count_lost, count_sent, count_found, count_rejected, count_length_error,
                          count_beyond, count_duplicate, count_header_error, count_committed};

  // The high half takes the carry from a compare of the low half, which
  // keeps the increment short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_event[i]) begin
          counter[i][15:0] <= counter[i][15:0] + 16'd1;
          if (counter[i][15:0] == 16'hFFFF) begin
            counter[i][31:16] <= counter[i][31:16] + 16'd1;
          end
        end
      end
    end
  end

  // Configuration
  logic [31:0] restart_head;
  logic [31:0] restart_highest;
  logic [5:0]  state_select;
  logic [5:0]  restart_stream;
  logic [9:0]  word_address;

  assign word_address = request_addr;

  // Read data of plain registers
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word_address)
      RETRY_TICKS:   read_data = {24'd0, retry_ticks};
      STATUS:        read_data = {30'd0, (step == RESTART_CLEAR) || (step == RESTART_STATE), sweep_done};
      RESTART_HEAD:  read_data = restart_head;
      STATE_SELECT:  read_data = {26'd0, state_select};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word_address == PACKETS_COMMITTED + 10'(i)) begin
            read_data = counter[i];
          end
        end
      end
    endcase
  end

  // Access sequence
  logic [31:0] answer;
  logic [1:0]  answer_byte;
  logic        read_highest;

  assign register_stream = (step == TABLE_READ) ? state_select : restart_stream;
  assign register_head    = restart_head;
  assign register_highest = restart_highest;
  assign register_request = (step == TABLE_READ) || (step == RESTART_CLEAR) || (step == RESTART_STATE);

  always_comb begin
    case (step)
      RESTART_CLEAR: register_op = REGISTER_CLEAR_WORD;
      RESTART_STATE: register_op = REGISTER_WRITE_STATE;
      default:       register_op = REGISTER_READ_STATE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= IDLE;
      request_taken  <= 1'b0;
      rbus_rsp_valid <= 1'b0;
      answer_byte    <= 2'd0;
      register_word  <= 3'd0;
      retry_ticks    <= 8'd64;
      restart_head   <= 32'd0;
      restart_highest <= 32'hFFFF_FFFF;
      state_select   <= 6'd0;
      restart_stream <= 6'd0;
      read_highest   <= 1'b0;
      answer         <= 32'd0;
    end else begin
      request_taken <= 1'b0;
      case (step)
        IDLE: begin
          if (request_valid) begin
            request_taken <= 1'b1;
            answer        <= request_write ? 32'd0 : read_data;
            step          <= ANSWER;
            if (request_write) begin
              case (word_address)
                RETRY_TICKS:  retry_ticks  <= request_wdata[7:0];
                RESTART_HEAD: restart_head <= request_wdata;
                STATE_SELECT: state_select <= request_wdata[5:0];
                RESTART: begin
                  restart_stream  <= request_wdata[5:0];
                  restart_highest <= restart_head - 32'd1;
                  register_word  <= 3'd0;
                  step           <= RESTART_CLEAR;
                end
                default: ;
              endcase
            end else if ((word_address == STATE_HEAD) || (word_address == STATE_HIGHEST)) begin
              read_highest <= (word_address == STATE_HIGHEST);
              step         <= TABLE_READ;
            end
          end
        end

        TABLE_READ: begin
          if (bist_busy) begin
            answer <= 32'd0;
            step   <= ANSWER;
          end else if (register_grant) begin
            step <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (register_state_ready) begin
            answer <= read_highest ? state_data[63:32] : state_data[31:0];
            step   <= ANSWER;
          end
        end

        RESTART_CLEAR: begin
          if (bist_busy) begin
            step <= ANSWER;
          end else if (register_grant) begin
            register_word <= register_word + 3'd1;
            if (register_word == 3'd7) begin
              step <= RESTART_STATE;
            end
          end
        end

        RESTART_STATE: begin
          if (bist_busy || register_grant) begin
            step <= ANSWER;
          end
        end

        default: begin
          if (!rbus_rsp_valid) begin
            rbus_rsp_valid <= 1'b1;
          end else begin
            answer_byte <= answer_byte + 2'd1;
            answer      <= {8'd0, answer[31:8]};
            if (answer_byte == 2'd3) begin
              rbus_rsp_valid <= 1'b0;
              step           <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign rbus_rsp_data = answer[7:0];

  assign busy = request_valid || (step != IDLE);

endmodule
