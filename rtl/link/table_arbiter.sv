// Arbiter of the single-port stream-state and bitmap macros. One requester
// owns both macros in a cycle, in the order header read, commit, register
// operation, scanner, and a register operation that has waited 3 cycles goes
// ahead of commits. After every reset a sweep empties both tables first.
module table_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_busy,
  output logic        sweep_done,

  // header read
  input  logic        header_read,
  input  logic [5:0]  header_stream,
  input  logic [2:0]  header_word,

  // commit: highest always, the arrival bit when set_bit
  input  logic        commit_request,
  input  logic [5:0]  commit_stream,
  input  logic [31:0] commit_highest,
  input  logic        commit_set_bit,
  input  logic [8:0]  commit_position,
  output logic        commit_grant,

  // register operation
  input  logic        register_request,
  input  logic [1:0]  register_op,
  input  logic [5:0]  register_stream,
  input  logic [2:0]  register_word,
  input  logic [31:0] register_head,
  input  logic [31:0] register_highest,
  output logic        register_grant,

  // scanner
  input  logic        scan_request,
  input  logic [1:0]  scan_op,
  input  logic [5:0]  scan_stream,
  input  logic [2:0]  scan_word,
  input  logic [31:0] scan_head,
  input  logic        scan_clear,
  output logic        scan_grant,

  // read data, captured at the macro pins
  output logic [63:0] state_data,
  output logic        header_capture,
  output logic        scan_state_ready,
  output logic        scan_word_capture,
  output logic        register_state_ready,

  output logic        restart_write,
  output logic [5:0]  restart_stream,

  // macros
  output logic        state_en,
  output logic        state_we,
  output logic [5:0]  state_addr,
  output logic [63:0] state_wdata,
  output logic [63:0] state_wmask,
  input  logic [63:0] state_rdata,
  output logic        bitmap_en,
  output logic        bitmap_we,
  output logic [8:0]  bitmap_addr,
  output logic [63:0] bitmap_wdata,
  output logic [63:0] bitmap_wmask
);

  localparam logic [1:0] REGISTER_READ_STATE  = 2'd0;
  localparam logic [1:0] REGISTER_CLEAR_WORD  = 2'd1;
  localparam logic [1:0] REGISTER_WRITE_STATE = 2'd2;

  localparam logic [1:0] SCAN_READ_STATE = 2'd0;
  localparam logic [1:0] SCAN_READ_WORD  = 2'd1;
  localparam logic [1:0] SCAN_WRITE_BACK = 2'd2;

  localparam logic [63:0] HEAD_MASK    = {32'h0000_0000, 32'hFFFF_FFFF};
  localparam logic [63:0] HIGHEST_MASK = {32'hFFFF_FFFF, 32'h0000_0000};

  // Initialization sweep
  logic [8:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
      sweep_done  <= 1'b0;
    end else if (!sweep_done && !bist_busy) begin
      sweep_count <= sweep_count + 9'd1;
      if (sweep_count == 9'd511) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Grants
  logic       sweeping;
  logic       open;
  logic       header_grant;
  logic       register_first;
  logic [1:0] register_wait;

  assign sweeping       = !sweep_done && !bist_busy;
  assign open           = sweep_done && !bist_busy;
  assign header_grant   = open && header_read;
  assign register_first = (register_wait == 2'd3);
  assign register_grant = open && !header_read && register_request &&
                          (register_first || !commit_request);
  assign commit_grant   = open && !header_read && commit_request && !register_grant;
  assign scan_grant     = open && !header_read && !commit_request && !register_request && scan_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_wait <= 2'd0;
    end else if (!register_request || register_grant) begin
      register_wait <= 2'd0;
    end else if (!register_first) begin
      register_wait <= register_wait + 2'd1;
    end
  end

  assign restart_write  = register_grant && (register_op != REGISTER_READ_STATE);
  assign restart_stream = register_stream;

  // Macro controls
  always_comb begin
    state_en     = 1'b0;
    state_we     = 1'b0;
    state_addr   = scan_stream;
    state_wdata  = {commit_highest, scan_head};
    state_wmask  = HIGHEST_MASK;
    bitmap_en    = 1'b0;
    bitmap_we    = 1'b0;
    bitmap_addr  = {scan_stream, scan_word};
    bitmap_wdata = 64'd0;
    bitmap_wmask = 64'd0;
    if (sweeping) begin
      state_en     = (sweep_count[8:6] == 3'd0);
      state_we     = 1'b1;
      state_addr   = sweep_count[5:0];
      state_wdata  = {32'hFFFF_FFFF, 32'h0000_0000};
      state_wmask  = {64{1'b1}};
      bitmap_en    = 1'b1;
      bitmap_we    = 1'b1;
      bitmap_addr  = sweep_count;
      bitmap_wmask = {64{1'b1}};
    end else if (header_grant) begin
      state_en    = 1'b1;
      state_addr  = header_stream;
      bitmap_en   = 1'b1;
      bitmap_addr = {header_stream, header_word};
    end else if (commit_grant) begin
      state_en     = 1'b1;
      state_we     = 1'b1;
      state_addr   = commit_stream;
      bitmap_en    = commit_set_bit;
      bitmap_we    = 1'b1;
      bitmap_addr  = {commit_stream, commit_position[8:6]};
      bitmap_wdata = {64{1'b1}};
      bitmap_wmask = 64'd1 << commit_position[5:0];
    end else if (register_grant) begin
      state_addr  = register_stream;
      bitmap_addr = {register_stream, register_word};
      case (register_op)
        REGISTER_READ_STATE: begin
          state_en = 1'b1;
        end
        REGISTER_CLEAR_WORD: begin
          bitmap_en    = 1'b1;
          bitmap_we    = 1'b1;
          bitmap_wmask = {64{1'b1}};
        end
        REGISTER_WRITE_STATE: begin
          state_en    = 1'b1;
          state_we    = 1'b1;
          state_wdata = {register_highest, register_head};
          state_wmask = {64{1'b1}};
        end
        default: ;
      endcase
    end else if (scan_grant) begin
      case (scan_op)
        SCAN_READ_STATE: begin
          state_en = 1'b1;
        end
        SCAN_READ_WORD: begin
          bitmap_en = 1'b1;
        end
        SCAN_WRITE_BACK: begin
          state_en     = 1'b1;
          state_we     = 1'b1;
          state_wmask  = HEAD_MASK;
          bitmap_en    = scan_clear;
          bitmap_we    = 1'b1;
          bitmap_wmask = {64{1'b1}};
        end
        default: ;
      endcase
    end
  end

  // Read returns
  // Read data is on the macro pins in the cycle after the grant and is
  // registered at the following edge.
  logic header_pending;
  logic scan_state_pending;
  logic register_pending;
  logic state_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending       <= 1'b0;
      scan_state_pending   <= 1'b0;
      register_pending     <= 1'b0;
      scan_word_capture    <= 1'b0;
      scan_state_ready     <= 1'b0;
      register_state_ready <= 1'b0;
    end else begin
      header_pending       <= header_grant;
      scan_state_pending   <= scan_grant && (scan_op == SCAN_READ_STATE);
      register_pending     <= register_grant && (register_op == REGISTER_READ_STATE);
      scan_word_capture    <= scan_grant && (scan_op == SCAN_READ_WORD);
      scan_state_ready     <= scan_state_pending;
      register_state_ready <= register_pending;
    end
  end

  assign header_capture = header_pending;
  assign state_pending  = header_pending || scan_state_pending || register_pending;

  always_ff @(posedge clk) begin
    if (state_pending) begin
      state_data <= state_rdata;
    end
  end

endmodule
