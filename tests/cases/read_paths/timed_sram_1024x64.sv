// ============================================================================
// timed_sram_1024x64.sv
// 1024x64 macro with slow-corner read access time
// ============================================================================

`timescale 1ns/1ps

// Every access makes the read data unknown from HOLD_NS after its edge. A
// read shows its word ACCESS_NS after the edge, unless a later access has
// started, and a write without read enable leaves the data unknown until the
// next read. A capture flop that loads earlier than the access time thus
// takes X, which the kit's model, with data at the edge, never shows.
module RM_IHPSG13_1P_1024x64_c2_bm_bist #(
  parameter real ACCESS_NS = 12.0,
  parameter real HOLD_NS   = 0.5
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Access time
  real access_ns = ACCESS_NS;
  real hold_ns   = HOLD_NS;
  real period_ns;

  // The test means something only while the access time lies between one
  // and two clock periods, so any other setting stops the run.
  initial begin
    void'($value$plusargs("sram_access_ns=%f", access_ns));
    void'($value$plusargs("sram_hold_ns=%f", hold_ns));
    if (hold_ns <= 0.0 || hold_ns >= access_ns)
      $fatal(1, "sram hold %0.3f ns must lie between 0 and the access time %0.3f ns", hold_ns, access_ns);
    if ($value$plusargs("period_ns=%f", period_ns)
        && (access_ns <= period_ns || access_ns >= 2.0 * period_ns))
      $fatal(1, "sram access %0.3f ns must lie between one and two periods of %0.3f ns",
             access_ns, period_ns);
  end

  // Array and read data
  logic [63:0] memory [1024];
  logic [63:0] shown    = 'x;
  int unsigned accesses = 0;

  assign A_DOUT = shown;

  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0)
      $error("%m: BIST port enabled, which this model does not take");

    if (A_MEN !== 1'b0 && (A_WEN !== 1'b0 || A_REN !== 1'b0)) begin
      automatic int unsigned number = accesses + 1;
      automatic logic [63:0] word   = 'x;
      accesses = number;

      // Write, or an unknown word where the enables are unknown
      if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
        memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end else if (A_WEN !== 1'b0) begin
        memory[A_ADDR] = 'x;
      end

      // Read, written through when both enables are high
      if (A_MEN === 1'b1 && A_REN === 1'b1)
        word = memory[A_ADDR];

      fork
        begin
          #(hold_ns);
          if (accesses == number)
            shown = 'x;
          #(access_ns - hold_ns);
          if (accesses == number)
            shown = word;
        end
      join_none
    end
  end

endmodule
