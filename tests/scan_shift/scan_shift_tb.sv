// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a routed level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN_COUNT, LONGEST, CHAIN_FLOPS, CHAIN_LOCKUPS and peek_chains()
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 50.0;
  localparam real SAMPLE_POINT = 10.0;
  localparam int  SHOWN_ERRORS = 3;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  // Every clock of shift mode runs in phase from one source, with its
  // rising edge 25 ns into each cycle.
  logic clock = 1'b0;
  initial forever #(SHIFT_PERIOD / 2.0) clock = !clock;

  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

`ifdef SCAN_TOP
  dtsp_top dut (
    .clk_core       (clock),
    .clk_host       (clock),
    .clk_ring       (clock),
    .rst_core_n     (1'b1),
    .rst_host_n     (1'b1),
    .rst_ring_n     (1'b1),
    .adc_as_data    (28'd0),
    .adc_st_data    (28'd0),
    .laser_trig     (),
    .laser_code     (),
    .host_data      (),
    .host_valid     (),
    .host_last      (),
    .host_ready     (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  dtsp_slice dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .region_en  (1'b0),
    .code_sel   (1'b0),
    .acq_valid  (1'b0),
    .acq_first  (1'b0),
    .acq_code   (1'b0),
    .acq_comp   (1'b0),
    .acq_init   (1'b0),
    .acq_data   (16'd0),
    .dec_start  (1'b0),
    .corr_valid (),
    .corr_data  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int margin       = 32;
  int shift_cycles = 0;
  bit pattern [CHAIN_COUNT][$];
  bit unload  [CHAIN_COUNT][$];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each chain gets a seed of its own, so a chain that reaches another
  // chain's output is seen as well as a short or long one.
  function automatic void make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        state = xorshift(state);
        pattern[chain].push_back(state[31]);
      end
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int out_checks  [CHAIN_COUNT];
  int out_wrong   [CHAIN_COUNT];
  int held_checks [CHAIN_COUNT];
  int held_wrong  [CHAIN_COUNT];
  string first_wrong [CHAIN_COUNT];
  int peek_cycle;

  // The bit fed in cycle c leaves scan_out in cycle c + flops, since the
  // lockup latches pass it within the cycle.
  function automatic void check_outputs(int cycle);
    int flops;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      unload[chain].push_back(scan_out[chain]);
      flops = CHAIN_FLOPS[chain];
      if (cycle < flops)
        continue;
      out_checks[chain]++;
      if (scan_out[chain] !== pattern[chain][cycle - flops]) begin
        out_wrong[chain]++;
        if (out_wrong[chain] <= SHOWN_ERRORS)
          $error("chain scan_in[%0d] -> scan_out[%0d]: scan_out is %b in shift cycle %0d, scan_in gave %b %0d cycles before",
                 chain, chain, scan_out[chain], cycle, pattern[chain][cycle - flops], flops);
      end
    end
  endfunction

  // Element index counts flops from scan_in. A lockup latch takes the index
  // of the flop ahead of it, whose bit it passes in the low phase.
  task automatic peek(int chain, int index, logic value, string name);
    logic expected;
    expected = pattern[chain][peek_cycle - 1 - index];
    held_checks[chain]++;
    if (value !== expected) begin
      held_wrong[chain]++;
      if (held_wrong[chain] == 1)
        first_wrong[chain] = name;
      if (held_wrong[chain] <= SHOWN_ERRORS)
        $error("chain scan_in[%0d]: %s holds %b after shift cycle %0d, its place %0d in the order needs %b",
               chain, name, value, peek_cycle, index, expected);
    end
  endtask

  // Delay at which the unloaded bits match the loaded ones, 0 for none
  function automatic int measured_delay(int chain);
    int compared;
    bit match;
    for (int delay = 1; delay < shift_cycles; delay++) begin
      compared = 0;
      match    = 1'b1;
      for (int cycle = delay; cycle < unload[chain].size() && match; cycle++) begin
        compared++;
        match = (unload[chain][cycle] === pattern[chain][cycle - delay]);
      end
      if (match && compared >= 16)
        return delay;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit failed;

    void'($value$plusargs("margin=%d", margin));
    shift_cycles = LONGEST + margin;
    make_patterns();

    // Each cycle samples the chains in the low phase, then changes scan_in.
    // Every flop is peeked in each cycle once the longest chain is loaded.
    #(SAMPLE_POINT);
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      check_outputs(cycle);
      if (cycle >= LONGEST) begin
        peek_cycle = cycle;
        peek_chains();
      end
      if (cycle < shift_cycles)
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
          scan_in[chain] = pattern[chain][cycle];
      #(SHIFT_PERIOD);
    end

    // Results
    failed = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN_CHAIN %0d flops %0d lockups %0d out %0d out_wrong %0d delay %0d held %0d held_wrong %0d first_wrong %s",
               chain, CHAIN_FLOPS[chain], CHAIN_LOCKUPS[chain], out_checks[chain], out_wrong[chain],
               measured_delay(chain), held_checks[chain], held_wrong[chain],
               held_wrong[chain] ? first_wrong[chain] : "-");
      if (out_checks[chain] == 0 || held_checks[chain] == 0) begin
        $error("chain scan_in[%0d] -> scan_out[%0d]: nothing was checked", chain, chain);
        failed = 1'b1;
      end
      if (out_wrong[chain] || held_wrong[chain]) begin
        $error("chain scan_in[%0d] -> scan_out[%0d]: %0d of %0d unloaded bits and %0d of %0d held bits wrong",
               chain, chain, out_wrong[chain], out_checks[chain], held_wrong[chain], held_checks[chain]);
        failed = 1'b1;
      end
    end
    $display("SCAN %s, %0d chains, %0d shift cycles", failed ? "FAIL" : "PASS", CHAIN_COUNT, shift_cycles);
    $finish;
  end

endmodule
