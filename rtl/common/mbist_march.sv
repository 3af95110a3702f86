// March C- test of one memory port.
// We run the six elements {up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
// down(r1,w0); up(r0)} with all-zero and all-one words, one operation a cycle.
// Read data is registered straight from the macro and compared a cycle later,
// and done is raised, with fail, once the last compare is in. Both hold until
// start falls, which returns the engine to idle from any state.
module mbist_march #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  done,
  output logic                  fail,
  output logic                  mem_men,
  output logic                  mem_wen,
  output logic                  mem_ren,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_wdata,
  input  logic [DATA_WIDTH-1:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                state;
  state_t                state_next;
  logic [2:0]            element;
  logic [2:0]            element_next;
  logic                  second;
  logic                  second_next;
  logic [ADDR_WIDTH-1:0] addr_next;
  logic                  drain_count;
  logic                  write_bit;

  // Current operation
  logic                  two_ops;
  logic                  descending;
  logic                  element_end;
  logic [2:0]            element_after;
  logic                  after_descending;

  assign two_ops          = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending       = (element == 3'd3) || (element == 3'd4);
  assign element_end      = descending ? (mem_addr == '0) : (mem_addr == '1);
  assign element_after    = element + 3'd1;
  assign after_descending = (element_after == 3'd3) || (element_after == 3'd4);

  // Sequence
  always_comb begin
    state_next   = state;
    element_next = element;
    second_next  = second;
    addr_next    = mem_addr;

    case (state)
      IDLE: begin
        if (start) begin
          state_next   = RUN;
          element_next = 3'd0;
          second_next  = 1'b0;
          addr_next    = '0;
        end
      end

      RUN: begin
        if (!start) begin
          state_next = IDLE;
        end else if (two_ops && !second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          if (!element_end) begin
            addr_next = descending ? mem_addr - 1'b1 : mem_addr + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            state_next = DRAIN;
          end else begin
            element_next = element_after;
            addr_next    = after_descending ? '1 : '0;
          end
        end
      end

      DRAIN: begin
        if (!start) begin
          state_next = IDLE;
        end else if (drain_count) begin
          state_next = FINISHED;
        end
      end

      FINISHED: begin
        if (!start) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Memory port registers
  logic run_next;
  logic write_next;

  assign run_next   = (state_next == RUN);
  assign write_next = (element_next == 3'd0) || second_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      second      <= 1'b0;
      drain_count <= 1'b0;
      mem_addr    <= '0;
      mem_men     <= 1'b0;
      mem_wen     <= 1'b0;
      mem_ren     <= 1'b0;
      write_bit   <= 1'b0;
    end else begin
      state       <= state_next;
      element     <= element_next;
      second      <= second_next;
      drain_count <= (state == DRAIN) && !drain_count;
      mem_addr    <= addr_next;
      mem_men     <= run_next;
      mem_wen     <= run_next && write_next;
      mem_ren     <= run_next && !write_next;
      write_bit   <= element_next[0];
    end
  end

  assign mem_wdata = {DATA_WIDTH{write_bit}};

  // Read check
  logic                  read_sampled;
  logic                  expect_sampled;
  logic [DATA_WIDTH-1:0] read_data;
  logic                  read_check;
  logic                  expect_check;

  // The macro's read data goes straight into a register, with no enable,
  // because its slow-corner access time leaves no room for logic in the cycle.
  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled   <= 1'b0;
      expect_sampled <= 1'b0;
      read_check     <= 1'b0;
      expect_check   <= 1'b0;
    end else begin
      read_sampled   <= mem_men && mem_ren;
      expect_sampled <= !element[0];
      read_check     <= read_sampled;
      expect_check   <= expect_sampled;
    end
  end

  // Result
  logic mismatch;

  assign mismatch = read_check && (read_data != {DATA_WIDTH{expect_check}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= (state_next == FINISHED);
      fail <= (state_next != IDLE) && (fail || mismatch);
    end
  end

endmodule
