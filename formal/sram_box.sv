// ============================================================================
// sram_box.sv
// SRAM wrapper ports as black boxes for proofs
// ============================================================================

module dtsp_sram_2048x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [10:0] addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);
endmodule

module dtsp_sram_1024x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);
endmodule
