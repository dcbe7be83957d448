// ============================================================================
// reset_xcheck_tb.sv
// Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD    = 11.764;
  localparam real HOST_PERIOD    = 20.0;
  localparam real RING_PERIOD    = 40.0;
  localparam real SHIFT_PERIOD   = 50.0;
  localparam real CORE_RESET_MIN = 640.0;
  localparam real HOST_RESET_MIN = 320.0;
  localparam real RING_RESET_MIN = 640.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic shift_mode = 1'b0;
  logic clk_core   = 1'b0;
  logic clk_host   = 1'b0;
  logic clk_ring   = 1'b0;

  // Odd phases keep the three clocks' edges apart
  initial forever begin
    #((shift_mode ? SHIFT_PERIOD : CORE_PERIOD) / 2.0);
    clk_core = !clk_core;
  end

  initial begin
    #3.001;
    forever begin
      #((shift_mode ? SHIFT_PERIOD : HOST_PERIOD) / 2.0);
      clk_host = !clk_host;
    end
  end

  initial begin
    #7.003;
    forever begin
      #((shift_mode ? SHIFT_PERIOD : RING_PERIOD) / 2.0);
      clk_ring = !clk_ring;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_core_n    = 1'bx;
  logic        rst_host_n    = 1'bx;
  logic        rst_ring_n    = 1'bx;
  logic [27:0] adc_as_data   = '0;
  logic [27:0] adc_st_data   = '0;
  logic        host_ready    = 1'b1;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [19:0] scan_in       = '0;

  logic        laser_trig;
  logic        laser_code;
  logic [31:0] host_data;
  logic        host_valid;
  logic        host_last;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [19:0] scan_out;

  dtsp_top dut (.*);

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Each output is sampled on the falling edge of its own clock, away from
  // the edge that changes it.
  logic checking = 1'b0;
  int   samples  [string];
  int   unknown  [string];

  function automatic void sample(string name, logic [19:0] value);
    samples[name]++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name))
        $display("XCHECK first unknown %s = %b at %0.3f ns", name, value, $realtime);
      unknown[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking && !shift_mode) begin
      sample("laser_trig", laser_trig);
      sample("laser_code", laser_code);
    end
    if (checking && shift_mode)
      sample("scan_out", scan_out);
  end

  always @(negedge clk_host) begin
    if (checking && !shift_mode) begin
      sample("host_valid", host_valid);
      sample("host_last", host_last);
    end
  end

  // The chains fill from scan_in during the flush, so scan_out may be
  // unknown there. The last such cycle tells how long the chains are.
  int shift_cycle        = 0;
  int last_unknown_shift = 0;

  always @(negedge clk_core) begin
    if (shift_mode) begin
      shift_cycle++;
      if ($isunknown(scan_out))
        last_unknown_shift = shift_cycle;
    end
  end

  always @(negedge clk_ring) begin
    if (checking && !shift_mode)
      sample("ring_out_valid", ring_out_valid);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int functional_cycles = 400;
  int shift_flush       = 1200;
  int shift_cycles      = 200;

  initial begin
    void'($value$plusargs("functional_cycles=%d", functional_cycles));
    void'($value$plusargs("shift_flush=%d", shift_flush));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));

    // Every reset asserted together at its minimum length, before the
    // first clock edge, so that the design's assertions are disabled
    // throughout.
    #1.0;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_ring_n = 1'b0;
    #(HOST_RESET_MIN);
    rst_host_n = 1'b1;
    #(CORE_RESET_MIN - HOST_RESET_MIN);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("XCHECK resets released at %0.3f ns", $realtime);

    checking = 1'b1;
    repeat (functional_cycles) @(posedge clk_core);
    checking = 1'b0;

    // Shift mode, chains filled from scan_in before scan_out is judged
    @(negedge clk_core);
    shift_mode = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    fork
      forever begin
        @(negedge clk_core);
        scan_in = ~scan_in;
      end
    join_none
    scan_in = 20'h5a5a5;
    repeat (shift_flush) @(posedge clk_core);
    checking = 1'b1;
    repeat (shift_cycles) @(posedge clk_core);
    checking = 1'b0;

    $display("XCHECK scan_out last unknown in shift cycle %0d, checked from cycle %0d",
             last_unknown_shift, shift_flush + 1);
    foreach (samples[name])
      $display("XCHECK %s %0d samples %0d unknown", name, samples[name],
               unknown.exists(name) ? unknown[name] : 0);
    if (samples.size() != 6)
      $display("XCHECK FAIL only %0d of 6 outputs were sampled", samples.size());
    else if (unknown.size() != 0)
      $display("XCHECK FAIL %0d outputs unknown after reset", unknown.size());
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
