// Simulation models of the kit's SRAM macros, with the bench's read fault
// Each is the kit's behavioral core, wired as the kit's own model wires it
// under FUNCTIONAL, with each port's read data passed through the memory fault
// of rudp_tb_pkg. The bench may not reach inside the design, so each macro
// tells from its own instance path whether the fault is its own. That path
// holds the RTL hierarchy on the RTL and on every netlist alike. The
// single-port models also take the package's coupling fault, and every port
// checks the datasheet rule for switching to and from BIST.
`timescale 1ns/1ps

// Datasheet rule of one port: the functional enable is low in the cycle
// before and in the cycle after every change of the BIST enable
module sram_bist_switch_check (
  input wire clk,
  input wire bist_en,
  input wire men
);

  logic last_bist_en = 1'bx;
  logic last_men = 1'bx;

  always @(posedge clk) begin
    if (!$isunknown({bist_en, last_bist_en}) && bist_en != last_bist_en && (men !== 1'b0 || last_men !== 1'b0))
      rudp_tb_pkg::memory_rule_breach($sformatf("%m"));
    last_bist_en <= bist_en;
    last_men <= men;
  end

endmodule

// Coupling fault of one single-port macro, on the signals after its BIST
// multiplexer. The model keeps the aggressor's bit and whether the victim's bit has
// been cleared since the victim was last written, and clear that bit in the
// read data of a victim read.
module sram_coupling_fault #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  wire                  clk,
  input  wire                  active,
  input  wire                  men,
  input  wire                  wen,
  input  wire                  ren,
  input  wire [ADDR_WIDTH-1:0] addr,
  input  wire [DATA_WIDTH-1:0] din,
  input  wire [DATA_WIDTH-1:0] bm,
  input  wire [DATA_WIDTH-1:0] read_in,
  output wire [DATA_WIDTH-1:0] read_out
);

  bit aggressor_bit = 1'b0;
  bit victim_low = 1'b0;
  bit read_low = 1'b0;

  wire aggressor = int'(addr) == rudp_tb_pkg::coupling_aggressor;
  wire victim = int'(addr) == rudp_tb_pkg::coupling_victim;
  wire masked = bm[rudp_tb_pkg::coupling_bit];
  wire written = din[rudp_tb_pkg::coupling_bit];

  always @(posedge clk) begin
    if (!active) begin
      aggressor_bit <= 1'b0;
      victim_low <= 1'b0;
      read_low <= 1'b0;
    end
    else if (men === 1'b1 && wen === 1'b1) begin
      if (aggressor && masked) begin
        aggressor_bit <= written;
        if (aggressor_bit && !written) victim_low <= 1'b1;
      end
      if (victim && masked) victim_low <= 1'b0;
    end
    else if (men === 1'b1 && ren === 1'b1) begin
      read_low <= victim && victim_low;
    end
  end

  assign read_out = read_low ? read_in & ~(DATA_WIDTH'(1) << rudp_tb_pkg::coupling_bit) : read_in;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_data;
  wire [63:0] read_data;
  bit         faulty = 1'b0;
  bit         coupled = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (6)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  always @(rudp_tb_pkg::coupling_changed)
    coupled = rudp_tb_pkg::coupling_here($sformatf("%m"));

  sram_coupling_fault #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64)
  ) u_coupling (
    .clk      (A_CLK),
    .active   (coupled),
    .men      (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .wen      (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .ren      (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr     (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din      (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .bm       (A_BIST_EN ? A_BIST_BM : A_BM),
    .read_in  (core_data),
    .read_out (read_data)
  );

  sram_bist_switch_check u_switch_a (
    .clk     (A_CLK),
    .bist_en (A_BIST_EN),
    .men     (A_MEN)
  );

  always @(rudp_tb_pkg::memory_fault_changed)
    faulty = rudp_tb_pkg::memory_fault_here($sformatf("%m"), rudp_tb_pkg::PORT_A);

  assign A_DOUT = faulty ? rudp_tb_pkg::faulty_read(read_data) : read_data;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_data;
  wire [63:0] read_data;
  bit         faulty = 1'b0;
  bit         coupled = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  always @(rudp_tb_pkg::coupling_changed)
    coupled = rudp_tb_pkg::coupling_here($sformatf("%m"));

  sram_coupling_fault #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_coupling (
    .clk      (A_CLK),
    .active   (coupled),
    .men      (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .wen      (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .ren      (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr     (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din      (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .bm       (A_BIST_EN ? A_BIST_BM : A_BM),
    .read_in  (core_data),
    .read_out (read_data)
  );

  sram_bist_switch_check u_switch_a (
    .clk     (A_CLK),
    .bist_en (A_BIST_EN),
    .men     (A_MEN)
  );

  always @(rudp_tb_pkg::memory_fault_changed)
    faulty = rudp_tb_pkg::memory_fault_here($sformatf("%m"), rudp_tb_pkg::PORT_A);

  assign A_DOUT = faulty ? rudp_tb_pkg::faulty_read(read_data) : read_data;

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] read_data_a;
  wire [31:0] read_data_b;
  bit         faulty_a = 1'b0;
  bit         faulty_b = 1'b0;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (read_data_a),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (read_data_b),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  sram_bist_switch_check u_switch_a (
    .clk     (A_CLK),
    .bist_en (A_BIST_EN),
    .men     (A_MEN)
  );

  sram_bist_switch_check u_switch_b (
    .clk     (B_CLK),
    .bist_en (B_BIST_EN),
    .men     (B_MEN)
  );

  always @(rudp_tb_pkg::memory_fault_changed) begin
    faulty_a = rudp_tb_pkg::memory_fault_here($sformatf("%m"), rudp_tb_pkg::PORT_A);
    faulty_b = rudp_tb_pkg::memory_fault_here($sformatf("%m"), rudp_tb_pkg::PORT_B);
  end

  assign A_DOUT = faulty_a ? 32'(rudp_tb_pkg::faulty_read(64'(read_data_a))) : read_data_a;
  assign B_DOUT = faulty_b ? 32'(rudp_tb_pkg::faulty_read(64'(read_data_b))) : read_data_b;

endmodule
