// Memory BIST of the partition's three macros.
// While mbist_en is high, busy keeps the functional logic off the macros, and
// the BIST enables change only with a quiet cycle on each side, as the macro
// datasheets require. Once start is high, the bitmap and stream state are
// tested in parallel, and the payload buffer through port A and then port B.
module link_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        start,
  output logic        done,
  output logic        fail,
  output logic        busy,
  output logic        bitmap_bist_en,
  output logic        bitmap_bist_men,
  output logic        bitmap_bist_wen,
  output logic        bitmap_bist_ren,
  output logic [8:0]  bitmap_bist_addr,
  output logic [63:0] bitmap_bist_wdata,
  output logic [63:0] bitmap_bist_wmask,
  input  logic [63:0] bitmap_rdata,
  output logic        state_bist_en,
  output logic        state_bist_men,
  output logic        state_bist_wen,
  output logic        state_bist_ren,
  output logic [5:0]  state_bist_addr,
  output logic [63:0] state_bist_wdata,
  output logic [63:0] state_bist_wmask,
  input  logic [63:0] state_rdata,
  output logic        payload_bist_en,
  output logic        payload_bist_a_men,
  output logic        payload_bist_a_wen,
  output logic        payload_bist_a_ren,
  output logic [8:0]  payload_bist_a_addr,
  output logic [31:0] payload_bist_a_wdata,
  output logic [31:0] payload_bist_a_wmask,
  output logic        payload_bist_b_men,
  output logic        payload_bist_b_wen,
  output logic        payload_bist_b_ren,
  output logic [8:0]  payload_bist_b_addr,
  output logic [31:0] payload_bist_b_wdata,
  output logic [31:0] payload_bist_b_wmask,
  input  logic [31:0] payload_a_rdata,
  input  logic [31:0] payload_b_rdata
);

  // BIST enable sequence
  // The enables rise two cycles after busy and the tests start one cycle
  // later. When mbist_en falls, the tests stop first, the enables fall two
  // cycles later, and busy is held two more cycles.
  typedef enum logic [2:0] {
    OFF,
    ENTER,
    ON,
    LEAVE_FIRST,
    LEAVE_SECOND,
    SETTLE_FIRST,
    SETTLE_SECOND
  } guard_t;

  guard_t guard;
  guard_t guard_next;
  logic   bist_on;
  logic   armed;

  always_comb begin
    guard_next = guard;
    case (guard)
      OFF:           if (mbist_en) guard_next = ENTER;
      ENTER:         guard_next = mbist_en ? ON : OFF;
      ON:            if (!mbist_en) guard_next = LEAVE_FIRST;
      LEAVE_FIRST:   guard_next = LEAVE_SECOND;
      LEAVE_SECOND:  guard_next = SETTLE_FIRST;
      SETTLE_FIRST:  guard_next = SETTLE_SECOND;
      SETTLE_SECOND: guard_next = OFF;
      default:       guard_next = OFF;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard   <= OFF;
      bist_on <= 1'b0;
      armed   <= 1'b0;
    end else begin
      guard   <= guard_next;
      bist_on <= (guard_next == ON) || (guard_next == LEAVE_FIRST) || (guard_next == LEAVE_SECOND);
      armed   <= (guard == ON) && mbist_en;
    end
  end

  assign busy = mbist_en || (guard != OFF);

  assign bitmap_bist_en  = bist_on;
  assign state_bist_en   = bist_on;
  assign payload_bist_en = bist_on;

  // Tests
  logic go;
  logic bitmap_done;
  logic bitmap_fail;
  logic state_done;
  logic state_fail;
  logic port_a_done;
  logic port_a_fail;
  logic port_b_done;
  logic port_b_fail;

  assign go = start && armed;

  mbist_march #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_bitmap_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (go),
    .done      (bitmap_done),
    .fail      (bitmap_fail),
    .mem_men   (bitmap_bist_men),
    .mem_wen   (bitmap_bist_wen),
    .mem_ren   (bitmap_bist_ren),
    .mem_addr  (bitmap_bist_addr),
    .mem_wdata (bitmap_bist_wdata),
    .mem_rdata (bitmap_rdata)
  );

  mbist_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64)
  ) u_state_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (go),
    .done      (state_done),
    .fail      (state_fail),
    .mem_men   (state_bist_men),
    .mem_wen   (state_bist_wen),
    .mem_ren   (state_bist_ren),
    .mem_addr  (state_bist_addr),
    .mem_wdata (state_bist_wdata),
    .mem_rdata (state_rdata)
  );

  // Both ports share one array, so port B runs after port A has finished
  mbist_march #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_payload_a_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (go),
    .done      (port_a_done),
    .fail      (port_a_fail),
    .mem_men   (payload_bist_a_men),
    .mem_wen   (payload_bist_a_wen),
    .mem_ren   (payload_bist_a_ren),
    .mem_addr  (payload_bist_a_addr),
    .mem_wdata (payload_bist_a_wdata),
    .mem_rdata (payload_a_rdata)
  );

  mbist_march #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_payload_b_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (go && port_a_done),
    .done      (port_b_done),
    .fail      (port_b_fail),
    .mem_men   (payload_bist_b_men),
    .mem_wen   (payload_bist_b_wen),
    .mem_ren   (payload_bist_b_ren),
    .mem_addr  (payload_bist_b_addr),
    .mem_wdata (payload_bist_b_wdata),
    .mem_rdata (payload_b_rdata)
  );

  assign bitmap_bist_wmask    = '1;
  assign state_bist_wmask     = '1;
  assign payload_bist_a_wmask = '1;
  assign payload_bist_b_wmask = '1;

  // Result
  logic all_done;

  assign all_done = bitmap_done && state_done && port_b_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= all_done;
      fail <= all_done && (bitmap_fail || state_fail || port_a_fail || port_b_fail);
    end
  end

endmodule
