// =============================================================================
// dtsp_slice_tb_pkg.sv  Slice testbench constants, codes and error count
// =============================================================================

`timescale 1ns/1ps

package dtsp_slice_tb_pkg;

  // ===========================================================================
  // Sizes and port timing
  // ===========================================================================

  // The testbench overrides no parameter, so it is sized for the default
  // code length. The bench define DTSP8K selects the 8,192-bin derivative.
  localparam int CODE_LENGTH = 64;
`ifdef DTSP8K
  localparam int BINS        = 8192;
`else
  localparam int BINS        = 16384;
`endif
  localparam int OUTPUTS     = BINS + CODE_LENGTH - 1;
  localparam int BIN_LIMIT   = 32766;

  // Enabled edges from the edge that registers dec_start to output 0
  localparam int CORR_LATENCY = 7;

  // Least windows and gaps that the top gives, in cycles. The gap between
  // shots is the floor period at TD 0 less the bins, so it follows the
  // fiber bins of the floor (16,667 or 8,334).
  localparam int SHOT_LEAD    = 4;
  localparam int SHOT_TAIL    = 12;
`ifdef DTSP8K
  localparam int SHOT_GAP     = 238;
`else
  localparam int SHOT_GAP     = 379;
`endif
  localparam int DECODE_LEAD  = 2;
  localparam int DECODE_GAP   = 8;

  // Points within a pass are given for 16,384 bins and scale with the bin
  // count.
  function automatic int scaled(int count);
    return count * BINS / 16384;
  endfunction

  // 640 ns of core reset at the nominal period
  localparam int RESET_CYCLES = 55;

  // Longer than each of the slice's four chains of 800 flops
  localparam int SHIFT_CYCLES = 1000;

  // Laser bits of the codes, bit 0 first
  localparam string CODE_A_BITS =
    "1110110111100010111011010001110111101101111000100001001011100010";
  localparam string CODE_B_BITS =
    "1011100010110111101110000100100010111000101101110100011110110111";

  // ===========================================================================
  // Errors
  // ===========================================================================

  int    errors      = 0;
  int    error_limit = 20;
  string test_name   = "workload";

  // A run stops at the error limit, because a broken design would otherwise
  // repeat one fault in every output of the pass.
  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("ERROR limit of %0d errors reached", error_limit);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Codes
  // ===========================================================================

  // An impulse through the add-subtract stages gives the impulse responses
  // of both outputs. Reversed in time they are the codes, bit j set for +1.
  function automatic logic [CODE_LENGTH-1:0] golay_code(bit code_b);
    int x [CODE_LENGTH];
    int y [CODE_LENGTH];
    int x_next [CODE_LENGTH];
    int y_next [CODE_LENGTH];
    logic [CODE_LENGTH-1:0] code;

    for (int n = 0; n < CODE_LENGTH; n++) begin
      x[n] = (n == 0) ? 1 : 0;
      y[n] = x[n];
    end

    for (int delay = CODE_LENGTH / 2; delay >= 1; delay = delay / 2) begin
      for (int n = 0; n < CODE_LENGTH; n++) begin
        int delayed = (n >= delay) ? x[n - delay] : 0;
        x_next[n] = delayed + y[n];
        y_next[n] = delayed - y[n];
      end
      x = x_next;
      y = y_next;
    end

    for (int j = 0; j < CODE_LENGTH; j++)
      code[j] = code_b ? (y[CODE_LENGTH - 1 - j] > 0) : (x[CODE_LENGTH - 1 - j] > 0);
    return code;
  endfunction

  function automatic logic [CODE_LENGTH-1:0] laser_bits(string text);
    logic [CODE_LENGTH-1:0] code;
    for (int j = 0; j < CODE_LENGTH; j++)
      code[j] = (text[j] == "1");
    return code;
  endfunction

endpackage
