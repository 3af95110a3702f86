// The 512-entry range queue in two two-port macros side by side, the first
// sequence in one and link, stream and count in the other. Entries are written
// through port A and read through port B into a head register, which holds the
// oldest entry until the NACK builder takes it.
module range_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block,

  input  logic             push_valid,
  input  logic [63:0]      push_data,
  output logic             push_take,

  output logic             head_valid,
  output logic [63:0]      head_data,
  input  logic             head_take,
  output logic             active,

  input  logic [1:0]       bist_en,
  input  logic [1:0]       bist_a_men,
  input  logic [1:0]       bist_a_wen,
  input  logic [1:0]       bist_a_ren,
  input  logic [1:0][8:0]  bist_a_addr,
  input  logic [1:0][31:0] bist_a_wdata,
  input  logic [1:0][31:0] bist_a_wmask,
  input  logic [1:0]       bist_b_men,
  input  logic [1:0]       bist_b_wen,
  input  logic [1:0]       bist_b_ren,
  input  logic [1:0][8:0]  bist_b_addr,
  input  logic [1:0][31:0] bist_b_wdata,
  input  logic [1:0][31:0] bist_b_wmask,
  output logic [1:0][31:0] macro_a_rdata,
  output logic [1:0][31:0] macro_b_rdata
);

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] count;
  logic       read_issue;
  logic       read_pending;

  assign push_take = push_valid & ~count[9] & ~block;
  assign read_issue = (count != 10'd0) & ~head_valid & ~read_pending & ~block;

  for (genvar h = 0; h < 2; h++) begin : g_half
    sram_dp_512x32 u_ram (
      .clk          (clk),
      .a_en         (push_take),
      .a_we         (1'b1),
      .a_addr       (write_pointer),
      .a_wdata      (push_data[32*h +: 32]),
      .a_wmask      ({32{1'b1}}),
      .a_rdata      (macro_a_rdata[h]),
      .b_en         (read_issue),
      .b_we         (1'b0),
      .b_addr       (read_pointer),
      .b_wdata      (32'd0),
      .b_wmask      (32'd0),
      .b_rdata      (macro_b_rdata[h]),
      .bist_en      (bist_en[h]),
      .bist_a_men   (bist_a_men[h]),
      .bist_a_wen   (bist_a_wen[h]),
      .bist_a_ren   (bist_a_ren[h]),
      .bist_a_addr  (bist_a_addr[h]),
      .bist_a_wdata (bist_a_wdata[h]),
      .bist_a_wmask (bist_a_wmask[h]),
      .bist_b_men   (bist_b_men[h]),
      .bist_b_wen   (bist_b_wen[h]),
      .bist_b_ren   (bist_b_ren[h]),
      .bist_b_addr  (bist_b_addr[h]),
      .bist_b_wdata (bist_b_wdata[h]),
      .bist_b_wmask (bist_b_wmask[h])
    );
  end

  // The head register captures port B every cycle. Port B only reads, and
  // no read is issued while the head is held.
  always_ff @(posedge clk) begin
    head_data <= macro_b_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      count <= 10'd0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push_take)
        write_pointer <= write_pointer + 9'd1;
      if (read_issue)
        read_pointer <= read_pointer + 9'd1;
      if (push_take && !read_issue)
        count <= count + 10'd1;
      else if (read_issue && !push_take)
        count <= count - 10'd1;
      read_pending <= read_issue;
      if (read_pending)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;
    end
  end

  assign active = (count != 10'd0) | read_pending | head_valid;

endmodule
