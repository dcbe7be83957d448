// ============================================================================
// sram_macro_model.sv
// Behaviour of the 2048x64 macro around a boxed array
// ============================================================================

// The equivalence check keeps the array as a box and compares its pins, so
// the enable and read data of the macro are judged by what they do. Address
// and data reach the box only while they are used, because an idle macro
// ignores them.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // BIST port select
  logic        clk;
  logic        enable;
  logic        write_enable;
  logic        read_enable;
  logic [10:0] address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clk          = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable       = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write_enable = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read_enable  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address      = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data         = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask         = A_BIST_EN ? A_BIST_BM   : A_BM;

  // Array access
  logic        access;
  logic        write;
  logic [63:0] stored;
  logic [63:0] merged;

  assign access = enable & (write_enable | read_enable);
  assign write  = enable & write_enable;
  assign merged = (stored & ~mask) | (data & mask);

  sram_array u_array (
    .clk     (clk),
    .access  (access),
    .write   (write),
    .address (access ? address : 11'd0),
    .data    (write ? merged : 64'd0),
    .stored  (stored)
  );

  // Read data, written through on a write with read enable
  always_ff @(posedge clk) begin
    if (enable && write_enable && read_enable) begin
      A_DOUT <= merged;
    end else if (enable && read_enable) begin
      A_DOUT <= stored;
    end
  end

endmodule
