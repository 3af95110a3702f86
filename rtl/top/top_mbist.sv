// Memory BIST of the top's four macros, and start of the partitions' tests.
// The enable sequence matches the partitions' controller: busy at once, the
// BIST enables two cycles later, and the tests one cycle after that. The
// partitions are started at the same time as our own tests, and done rises
// once every test has finished, with fail if any of them failed.
module top_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        done,
  output logic        fail,
  output logic        busy,
  output logic [3:0]  link_start,
  input  logic [3:0]  link_done,
  input  logic [3:0]  link_fail,
  output logic [1:0]  desc_bist_en,
  output logic [1:0]  desc_bist_men,
  output logic [1:0]  desc_bist_wen,
  output logic [1:0]  desc_bist_ren,
  output logic [1:0][5:0] desc_bist_addr,
  output logic [1:0][63:0] desc_bist_wdata,
  output logic [1:0][63:0] desc_bist_wmask,
  input  logic [1:0][63:0] desc_rdata,
  output logic [1:0]  queue_bist_en,
  output logic [1:0]  queue_bist_a_men,
  output logic [1:0]  queue_bist_a_wen,
  output logic [1:0]  queue_bist_a_ren,
  output logic [1:0][8:0] queue_bist_a_addr,
  output logic [1:0][31:0] queue_bist_a_wdata,
  output logic [1:0][31:0] queue_bist_a_wmask,
  output logic [1:0]  queue_bist_b_men,
  output logic [1:0]  queue_bist_b_wen,
  output logic [1:0]  queue_bist_b_ren,
  output logic [1:0][8:0] queue_bist_b_addr,
  output logic [1:0][31:0] queue_bist_b_wdata,
  output logic [1:0][31:0] queue_bist_b_wmask,
  input  logic [1:0][31:0] queue_a_rdata,
  input  logic [1:0][31:0] queue_b_rdata
);

  // BIST enable sequence
  // When mbist_en falls, the tests and the partitions' start stop first, the
  // enables fall two cycles later, and busy is held two more cycles.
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

  assign busy          = mbist_en || (guard != OFF);
  assign desc_bist_en  = {2{bist_on}};
  assign queue_bist_en = {2{bist_on}};
  assign link_start    = {4{armed}};

  // Tests
  logic [1:0] desc_done;
  logic [1:0] desc_fail;
  logic [1:0] port_a_done;
  logic [1:0] port_a_fail;
  logic [1:0] port_b_done;
  logic [1:0] port_b_fail;

  for (genvar i = 0; i < 2; i++) begin : g_copy
    mbist_march #(
      .ADDR_WIDTH (6),
      .DATA_WIDTH (64)
    ) u_desc_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (armed),
      .done      (desc_done[i]),
      .fail      (desc_fail[i]),
      .mem_men   (desc_bist_men[i]),
      .mem_wen   (desc_bist_wen[i]),
      .mem_ren   (desc_bist_ren[i]),
      .mem_addr  (desc_bist_addr[i]),
      .mem_wdata (desc_bist_wdata[i]),
      .mem_rdata (desc_rdata[i])
    );

    // Both ports share one array, so port B runs after port A has finished
    mbist_march #(
      .ADDR_WIDTH (9),
      .DATA_WIDTH (32)
    ) u_queue_a_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (armed),
      .done      (port_a_done[i]),
      .fail      (port_a_fail[i]),
      .mem_men   (queue_bist_a_men[i]),
      .mem_wen   (queue_bist_a_wen[i]),
      .mem_ren   (queue_bist_a_ren[i]),
      .mem_addr  (queue_bist_a_addr[i]),
      .mem_wdata (queue_bist_a_wdata[i]),
      .mem_rdata (queue_a_rdata[i])
    );

    mbist_march #(
      .ADDR_WIDTH (9),
      .DATA_WIDTH (32)
    ) u_queue_b_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (armed && port_a_done[i]),
      .done      (port_b_done[i]),
      .fail      (port_b_fail[i]),
      .mem_men   (queue_bist_b_men[i]),
      .mem_wen   (queue_bist_b_wen[i]),
      .mem_ren   (queue_bist_b_ren[i]),
      .mem_addr  (queue_bist_b_addr[i]),
      .mem_wdata (queue_bist_b_wdata[i]),
      .mem_rdata (queue_b_rdata[i])
    );

    assign desc_bist_wmask[i]    = '1;
    assign queue_bist_a_wmask[i] = '1;
    assign queue_bist_b_wmask[i] = '1;
  end

  // Result
  logic all_done;
  logic any_fail;

  assign all_done = (&desc_done) && (&port_b_done) && (&link_done);
  assign any_fail = (|desc_fail) || (|port_a_fail) || (|port_b_fail) || (|link_fail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= all_done;
      fail <= all_done && any_fail;
    end
  end

endmodule
