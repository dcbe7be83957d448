// ============================================================================
// sram_array.sv
// Array of one macro, kept as a box
// ============================================================================

module sram_array (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [63:0] data,
  output logic [63:0] stored
);
endmodule
