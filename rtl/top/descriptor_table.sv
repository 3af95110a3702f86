// Two copies of the 64 stream descriptors, copy 0 for links 0 and 1 and copy 1
// for links 2 and 3. Each copy serves one lookup a cycle, the lower link first.
// A register write goes to both copies in one cycle that neither looks up, and
// a register read goes to copy 0. An access that has waited three cycles goes
// ahead of the lookups, and one that memory BIST catches before it is issued
// is dropped. After reset both copies are swept with disabled descriptors,
// and the count runs on to the end of the partitions' sweep.
module descriptor_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block,

  input  logic [3:0]       lookup_valid,
  input  logic [3:0][5:0]  lookup_stream,
  input  logic [3:0][31:0] lookup_offset,
  input  logic [3:0][10:0] lookup_length,
  output logic [3:0]       lookup_grant,
  output logic [1:0]       read_valid,
  output logic [1:0]       read_link,
  output logic [1:0][63:0] read_word,
  output logic [1:0][31:0] read_offset,
  output logic [1:0][10:0] read_length,

  input  logic             access_request,
  input  logic             access_write,
  input  logic [5:0]       access_stream,
  input  logic [63:0]      access_wdata,
  input  logic [63:0]      access_wmask,
  output logic             access_done,
  output logic             access_dropped,
  output logic             init_done,
  output logic             link_init_done,
  output logic             active,

  input  logic [1:0]       bist_en,
  input  logic [1:0]       bist_men,
  input  logic [1:0]       bist_wen,
  input  logic [1:0]       bist_ren,
  input  logic [1:0][5:0]  bist_addr,
  input  logic [1:0][63:0] bist_wdata,
  input  logic [1:0][63:0] bist_wmask,
  output logic [1:0][63:0] macro_rdata
);

  logic [9:0] sweep_count;
  logic       sweeping;
  logic       access_pending;
  logic [1:0] access_wait;
  logic       access_forced;
  logic       access_issue;
  logic       access_read;
  logic [1:0] lookup_any;
  logic [1:0] copy_free;
  logic [1:0] copy_access;
  logic [1:0] issued;
  logic [1:0] issued_link;

  logic [1:0]       ram_en;
  logic [1:0]       ram_we;
  logic [1:0][5:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_wmask;

  assign sweeping = sweep_count[9:6] == 4'd0;
  assign init_done = ~sweeping;

  // The partitions sweep their tables for 512 cycles and stop while BIST
  // runs, one cycle behind block, so they are done by the time we are.
  assign link_init_done = sweep_count[9];

  // arbitration
  assign lookup_any[0] = lookup_valid[0] | lookup_valid[1];
  assign lookup_any[1] = lookup_valid[2] | lookup_valid[3];
  assign access_forced = access_wait == 2'd3;

  always_comb begin
    access_issue = 1'b0;
    if (access_request && !access_pending && !sweeping && !block) begin
      if (access_forced)
        access_issue = 1'b1;
      else if (access_write)
        access_issue = ~lookup_any[0] & ~lookup_any[1];
      else
        access_issue = ~lookup_any[0];
    end
  end

  // An access is never issued while block is high, and one issued before
  // has access_pending set until its request falls.
  assign access_dropped = access_request & ~access_pending & block;

  assign copy_access[0] = access_issue;
  assign copy_access[1] = access_issue & access_write;
  assign copy_free = {2{~sweeping & ~block}} & ~copy_access;

  assign lookup_grant[0] = copy_free[0] & lookup_valid[0];
  assign lookup_grant[1] = copy_free[0] & lookup_valid[1] & ~lookup_valid[0];
  assign lookup_grant[2] = copy_free[1] & lookup_valid[2];
  assign lookup_grant[3] = copy_free[1] & lookup_valid[3] & ~lookup_valid[2];

  // macro ports
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ram_en[c] = 1'b0;
      ram_we[c] = 1'b0;
      ram_addr[c] = lookup_valid[2*c] ? lookup_stream[2*c] : lookup_stream[2*c+1];
      ram_wdata[c] = access_wdata;
      ram_wmask[c] = access_wmask;
      if (sweeping) begin
        ram_en[c] = ~block;
        ram_we[c] = 1'b1;
        ram_addr[c] = sweep_count[5:0];
        ram_wdata[c] = 64'd0;
        ram_wmask[c] = {64{1'b1}};
      end else if (copy_access[c]) begin
        ram_en[c] = 1'b1;
        ram_we[c] = access_write;
        ram_addr[c] = access_stream;
      end else begin
        ram_en[c] = lookup_grant[2*c] | lookup_grant[2*c+1];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_copy
    sram_sp_64x64 u_ram (
      .clk        (clk),
      .en         (ram_en[c]),
      .we         (ram_we[c]),
      .addr       (ram_addr[c]),
      .wdata      (ram_wdata[c]),
      .wmask      (ram_wmask[c]),
      .rdata      (macro_rdata[c]),
      .bist_en    (bist_en[c]),
      .bist_men   (bist_men[c]),
      .bist_wen   (bist_wen[c]),
      .bist_ren   (bist_ren[c]),
      .bist_addr  (bist_addr[c]),
      .bist_wdata (bist_wdata[c]),
      .bist_wmask (bist_wmask[c])
    );
  end

  // Read data is captured every cycle straight from the macro pins. The
  // macro holds its output between reads, and the valid flags say which
  // cycle holds a lookup or a register read.
  always_ff @(posedge clk) begin
    read_word <= macro_rdata;
  end

  // The record's offset and length are taken beside its descriptor, from the
  // link that the tag names. Its entry holds them until the check returns.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      read_offset[c] <= issued_link[c] ? lookup_offset[2*c+1] : lookup_offset[2*c];
      read_length[c] <= issued_link[c] ? lookup_length[2*c+1] : lookup_length[2*c];
    end
  end

  // sweep, access and read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 10'd0;
      access_pending <= 1'b0;
      access_wait <= 2'd0;
      access_read <= 1'b0;
      access_done <= 1'b0;
      issued <= 2'b00;
      issued_link <= 2'b00;
      read_valid <= 2'b00;
      read_link <= 2'b00;
    end else begin
      if (!link_init_done && !block)
        sweep_count <= sweep_count + 10'd1;

      access_pending <= access_request & (access_pending | access_issue);
      if (access_request && !access_pending && !access_issue && !access_forced)
        access_wait <= access_wait + 2'd1;
      else if (!access_request || access_issue)
        access_wait <= 2'd0;
      access_read <= access_issue & ~access_write;
      access_done <= (access_issue & access_write) | access_read;

      issued[0] <= lookup_grant[0] | lookup_grant[1];
      issued[1] <= lookup_grant[2] | lookup_grant[3];
      issued_link[0] <= lookup_grant[1];
      issued_link[1] <= lookup_grant[3];
      read_valid <= issued;
      read_link <= issued_link;
    end
  end

  assign active = ~link_init_done | access_request | access_pending | access_read | access_done
                | |issued | |read_valid;

endmodule
