// =============================================================================
// dtsp_slice_tb.sv      Self-checking testbench of one slice
// =============================================================================

`timescale 1ns/1ps

module dtsp_slice_tb;

  import dtsp_slice_tb_pkg::*;

  // ===========================================================================
  // Clock
  // ===========================================================================

  // Inputs change 2 ns after the rising edge and the outputs are judged at
  // the falling edge.
  localparam real DRIVE_DELAY = 2.0;

  real  core_period = 11.764;
  logic clk_core    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 11.764;
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        rst_core_n = 1'b1;
  logic        region_en  = 1'b1;
  logic        code_sel   = 1'b0;
  logic        acq_valid  = 1'b0;
  logic        acq_first  = 1'b0;
  logic        acq_code   = 1'b0;
  logic        acq_comp   = 1'b0;
  logic        acq_init   = 1'b0;
  logic [15:0] acq_data   = '0;
  logic        dec_start  = 1'b0;
  logic        corr_valid;
  logic [37:0] corr_data;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [3:0]  scan_in    = '0;
  logic [3:0]  scan_out;

`ifdef DTSP8K
  dtsp8k_slice dut (
`else
  dtsp_slice dut (
`endif
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .region_en  (region_en),
    .code_sel   (code_sel),
    .acq_valid  (acq_valid),
    .acq_first  (acq_first),
    .acq_code   (acq_code),
    .acq_comp   (acq_comp),
    .acq_init   (acq_init),
    .acq_data   (acq_data),
    .dec_start  (dec_start),
    .corr_valid (corr_valid),
    .corr_data  (corr_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Reference
  // ===========================================================================

  int                     stored [BINS];
  bit                     stored_known [BINS];
  int                     trace [BINS];
  longint                 expected [OUTPUTS];
  bit                     expected_known [OUTPUTS];
  logic [CODE_LENGTH-1:0] code_bits = '0;
  logic [CODE_LENGTH-1:0] code_a_laser;
  logic [CODE_LENGTH-1:0] code_b_laser;

  // A reset can cut a pass, so the banks count as unknown until the next
  // first shot rewrites them.
  function automatic void forget_bins();
    foreach (stored_known[b])
      stored_known[b] = 0;
  endfunction

  function automatic void accumulate(int bin, int value, bit complement, bit first);
    if (first) begin
      stored[bin]       = value;
      stored_known[bin] = 1;
    end
    else if (complement) begin
      stored[bin] = stored[bin] - value;
    end
    else begin
      stored[bin] = stored[bin] + value;
    end
  endfunction

  // Read and clear, then correlate directly with the slice's code. An
  // output whose window holds an unknown bin is timed but not compared, and
  // only where the caller allows unknown bins.
  function automatic void load_decode(bit allow_unknown = 0);
    int unknown = 0;
    bit trace_known [BINS];
    for (int b = 0; b < BINS; b++) begin
      if (!stored_known[b])
        unknown++;
      trace[b]       = stored[b];
      trace_known[b] = stored_known[b];
      stored[b]      = 0;
    end
    if (unknown > 0 && !allow_unknown)
      fail($sformatf("decode of %0d bins that no first shot has written", unknown));

    for (int n = 0; n < OUTPUTS; n++) begin
      longint sum = 0;
      expected_known[n] = 1;
      for (int j = 0; j < CODE_LENGTH; j++) begin
        int bin = n - (CODE_LENGTH - 1) + j;
        if (bin >= 0 && bin < BINS) begin
          sum += code_bits[j] ? longint'(trace[bin]) : -longint'(trace[bin]);
          if (!trace_known[bin])
            expected_known[n] = 0;
        end
      end
      expected[n] = sum;
    end
  endfunction

  // ===========================================================================
  // Edge monitor
  // ===========================================================================

  // An enabled edge is a rising edge with region_en high before it and the
  // reset released. Only these edges move the slice.
  longint enabled_edges = 0;
  longint decode_edge   = 0;
  bit     decode_armed  = 0;
  bit     edge_enabled  = 0;
  longint cycles        = 0;
  longint stall_cycles  = 0;
  longint foreign_bins  = 0;
  int     pass_outputs  = 0;
  bit     decoding      = 0;

  // In a scan shift window test_mode opens the gate at every edge, and the
  // inputs there are no stimulus of the functional mode.
  bit     shifting      = 0;

  always @(posedge clk_core) begin
    cycles++;
    edge_enabled = rst_core_n && region_en && !shifting;
    if (decoding && !region_en)
      stall_cycles++;
    if (edge_enabled) begin
      enabled_edges++;
      if (acq_valid && acq_code != code_sel)
        foreign_bins++;
      if (dec_start) begin
        decode_edge  = enabled_edges;
        decode_armed = 1;
        pass_outputs = 0;
      end
    end
  end

  // ===========================================================================
  // Output checker
  // ===========================================================================

  logic        last_valid      = 1'b0;
  logic [37:0] last_data       = '0;
  bit          judging         = 0;
  longint      outputs_checked = 0;
  int          passes_checked  = 0;
  longint      zero_checks     = 0;
  longint      quiet_clocked   = 0;
  longint      hold_checks     = 0;
  longint      reset_checks    = 0;
  longint      unjudged        = 0;

  function automatic void judge_outputs();
    if (!rst_core_n) begin
      if (corr_valid !== 1'b0 || corr_data !== '0)
        fail($sformatf("corr_valid %b, corr_data %h in reset", corr_valid, corr_data));
      decode_armed = 0;
      reset_checks++;
    end
    else if (edge_enabled) begin
      longint offset = enabled_edges - decode_edge;
      bit     due    = decode_armed && offset >= CORR_LATENCY && offset < CORR_LATENCY + OUTPUTS;
      if (corr_valid !== due) begin
        fail($sformatf("corr_valid %b at enabled edge %0d after dec_start, expected %b",
                       corr_valid, offset, due));
      end
      else if (due) begin
        int     n     = int'(offset) - CORR_LATENCY;
        longint value = longint'($signed(corr_data));
        if (!expected_known[n])
          unjudged++;
        else if (value != expected[n])
          fail($sformatf("output %0d is %0d, expected %0d", n, value, expected[n]));
        outputs_checked++;
        pass_outputs++;
        if (n == OUTPUTS - 1)
          passes_checked++;
      end
      else begin
        quiet_clocked++;
      end
    end
    else begin
      if (corr_valid !== last_valid || corr_data !== last_data)
        fail($sformatf("outputs moved to %b %h without an enabled edge", corr_valid, corr_data));
      hold_checks++;
    end

    if (corr_valid === 1'b0) begin
      if (corr_data !== '0)
        fail($sformatf("corr_data %h while corr_valid is low", corr_data));
      zero_checks++;
    end
    last_valid = corr_valid;
    last_data  = corr_data;
  endfunction

  always @(negedge clk_core)
    if (judging)
      judge_outputs();

  // ===========================================================================
  // Stimulus settings
  // ===========================================================================

  localparam int DATA_RANDOM  = 0;
  localparam int DATA_FIBER   = 1;
  localparam int DATA_EXTREME = 2;

  int   data_kind     = DATA_RANDOM;
  int   shot_lead     = SHOT_LEAD;
  int   shot_tail     = SHOT_TAIL;
  int   free_percent  = 0;
  int   free_stretch  = 1;
  int   stall_percent = 0;
  int   stall_stretch = 1;
  int   toggle_edges  = 0;
  int   long_stall_at = -1;
  int   long_stall    = 0;

  int   hold_high     = 0;
  int   free_left     = 0;
  logic free_level    = 1'b0;
  int   stall_left    = 0;
  logic stall_level   = 1'b0;
  int   own_shots     = 0;
  int   other_shots   = 0;
  int   resets        = 0;
  int   decodes       = 0;
  int   shift_windows = 0;
  bit   chains_seen   = 0;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic tick();
    @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // Outside its windows the top may leave region_en high or low
  function automatic logic free_region();
    if (free_left == 0) begin
      free_level = ($urandom_range(99) < free_percent);
      free_left  = $urandom_range(free_stretch, 1);
    end
    free_left--;
    return free_level;
  endfunction

  function automatic logic stalled(longint offset);
    if (offset < toggle_edges) begin
      stall_level = !stall_level;
      return stall_level;
    end
    if (stall_left == 0) begin
      stall_level = ($urandom_range(99) < stall_percent);
      stall_left  = $urandom_range(stall_stretch, 1);
    end
    stall_left--;
    return stall_level;
  endfunction

  // The acquisition inputs carry no meaning without acq_valid. In a cycle
  // that no enabled edge ends, bins and dec_start are driven at random too,
  // since the slice must not take them.
  function automatic void idle_inputs(logic clocked = 1'b1);
    acq_valid = clocked ? 1'b0 : 1'($urandom);
    acq_first = 1'($urandom);
    acq_code  = 1'($urandom);
    acq_comp  = 1'($urandom);
    acq_init  = 1'($urandom);
    acq_data  = 16'($urandom);
    dec_start = clocked ? 1'b0 : 1'($urandom);
  endfunction

  task automatic idle(int count);
    repeat (count) begin
      if (hold_high > 0) begin
        region_en = 1'b1;
        hold_high--;
      end
      else begin
        region_en = free_region();
      end
      idle_inputs(region_en);
      tick();
    end
  endtask

  function automatic int random_bin();
    return int'($urandom_range(2 * BIN_LIMIT)) - BIN_LIMIT;
  endfunction

  // Backscatter that decays along the fiber, with one reflector
  function automatic int fiber_response(int distance);
    int level = 180 - distance / 128;
    if (distance >= 3000 && distance < 3004)
      level += 900;
    return level;
  endfunction

  function automatic int bin_value(int bin, bit code, bit complement);
    logic [CODE_LENGTH-1:0] laser;
    int                     level;
    case (data_kind)
      DATA_FIBER: begin
        laser = code ? code_b_laser : code_a_laser;
        level = 600 + int'($urandom_range(24)) - 12;
        for (int k = 0; k < CODE_LENGTH && k <= bin; k++)
          if (laser[k] ^ complement)
            level += fiber_response(bin - k);
        return level;
      end
      DATA_EXTREME: begin
        case ($urandom_range(3))
          0:       return BIN_LIMIT;
          1:       return -BIN_LIMIT;
          default: return random_bin();
        endcase
      end
      default: begin
        return random_bin();
      end
    endcase
  endfunction

  // Reset with region_en high, as the top holds it
  task automatic core_reset();
    rst_core_n = 1'b0;
    region_en  = 1'b1;
    hold_high  = 0;
    decoding   = 0;
    idle_inputs(1'b0);
    forget_bins();
    repeat (RESET_CYCLES) begin
      tick();
      idle_inputs(1'b0);
    end
    rst_core_n = 1'b1;
    resets++;
  endtask

  // The RTL's flops do not shift, so in shift they take random inputs in
  // place of the chains' random contents. The bank enables then rise as a
  // shift leaves them, and the banks must stay idle.
  function automatic void shift_inputs();
    region_en = 1'($urandom);
    acq_valid = 1'($urandom);
    acq_first = ($urandom_range(63) == 0);
    acq_code  = ($urandom_range(3) == 0) ? !code_sel : code_sel;
    acq_comp  = 1'($urandom);
    acq_init  = ($urandom_range(7) == 0);
    acq_data  = 16'($urandom);
    dec_start = ($urandom_range(255) == 0);
    scan_in   = 4'($urandom);
  endfunction

  // Scan shift ended by a core reset, as at the top. The reset is asserted
  // before the shift ends, so that no shifted state runs in the functional
  // mode, and held for its length after the return to it. The stored bins
  // are kept, since no bank may be read or written in shift. Stitched chains
  // move scan_out and shift the capture flops of words 0 and 1 as well, so
  // their bins are then left unknown.
  task automatic scan_shift(int count);
    shifting  = 1;
    judging   = 0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    repeat (count) begin
      shift_inputs();
      tick();
      if (scan_out !== 4'b0000)
        chains_seen = 1;
    end

    rst_core_n = 1'b0;
    hold_high  = 0;
    decoding   = 0;
    repeat (4) begin
      shift_inputs();
      region_en = 1'b1;
      tick();
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    region_en = 1'b1;
    idle_inputs(1'b0);
    shifting  = 0;
    judging   = 1;
    repeat (RESET_CYCLES) begin
      tick();
      idle_inputs(1'b0);
    end
    rst_core_n = 1'b1;
    resets++;
    shift_windows++;

    if (chains_seen) begin
      note("scan_out moved in shift, so bins 0 to 3 are left unknown");
      for (int b = 0; b < 4; b++)
        stored_known[b] = 0;
    end
  endtask

  // One shot of BINS bins after gap cycles without a bin. A cut_bin of 0 or
  // more asserts the core reset in place of that bin.
  task automatic shot(bit code, bit complement, bit first, int gap, int cut_bin = -1);
    bit own = (code == code_sel);
    for (int c = 0; c < gap; c++) begin
      if (own && gap - c <= shot_lead && hold_high == 0)
        hold_high = 1;
      idle(1);
    end

    for (int b = 0; b < BINS; b++) begin
      int value;
      if (b == cut_bin) begin
        note($sformatf("core reset at bin %0d of a shot", b));
        core_reset();
        return;
      end
      value     = bin_value(b, code, complement);
      acq_valid = 1'b1;
      acq_first = (b == 0);
      acq_code  = code;
      acq_comp  = complement;
      acq_init  = first;
      acq_data  = 16'(value);
      dec_start = 1'b0;
      if (own) begin
        region_en = 1'b1;
        accumulate(b, value, complement, first);
      end
      else begin
        region_en = free_region();
      end
      tick();
    end

    if (own) begin
      hold_high = shot_tail;
      own_shots++;
    end
    else begin
      other_shots++;
    end
  endtask

  // Groups of A, A', B, B'. The first shot of each code writes without reading.
  task automatic measurement(int groups, int first_gap, int gap);
    for (int group = 0; group < groups; group++) begin
      for (int kind = 0; kind < 4; kind++) begin
        shot(kind[1], kind[0], group == 0 && !kind[0], (group == 0 && kind == 0) ? first_gap : gap);
      end
    end
  endtask

  // dec_start after gap cycles without a bin, then the pass and tail more
  // enabled edges. A cut_edge of 0 or more asserts the core reset after that
  // many enabled edges, in a stall of three cycles. A cut_cycle of 0 or more
  // asserts it in that cycle, counted from the first cycle of the gap.
  task automatic decode(int gap, int tail, int cut_edge = -1, int cut_cycle = -1,
                        bit allow_unknown = 0);
    longint offset;
    int     elapsed = 0;
    longint limit   = 40 * (CORR_LATENCY + OUTPUTS + tail) + long_stall;

    load_decode(allow_unknown);
    for (int c = 0; c < gap; c++) begin
      if (c == cut_cycle) begin
        note($sformatf("core reset %0d cycles after the last bin", c));
        core_reset();
        return;
      end
      if (gap - c <= DECODE_LEAD && hold_high == 0)
        hold_high = 1;
      idle(1);
    end
    elapsed = gap;
    if (elapsed == cut_cycle) begin
      note("core reset in place of dec_start");
      core_reset();
      return;
    end

    // Stalls may start in the cycle after dec_start, also within a shot's tail
    idle_inputs();
    dec_start = 1'b1;
    region_en = 1'b1;
    hold_high = 0;
    decoding  = 1;
    tick();
    elapsed++;
    if (!decode_armed)
      fail("dec_start was not taken");

    forever begin
      offset = enabled_edges - decode_edge;
      if (offset >= CORR_LATENCY + OUTPUTS + tail)
        break;
      if (--limit < 0) begin
        fail("decode did not end");
        break;
      end
      if (elapsed == cut_cycle) begin
        note($sformatf("core reset %0d cycles after dec_start", elapsed - gap));
        core_reset();
        return;
      end
      if (offset == cut_edge) begin
        region_en = 1'b0;
        repeat (3) begin
          idle_inputs(1'b0);
          tick();
        end
        note($sformatf("core reset in a stall, %0d enabled edges after dec_start", offset));
        core_reset();
        return;
      end
      if (offset == long_stall_at && long_stall > 0) begin
        region_en     = 1'b0;
        long_stall_at = -1;
        repeat (long_stall) begin
          idle_inputs(1'b0);
          tick();
        end
        elapsed += long_stall;
        continue;
      end
      region_en = !stalled(offset);
      idle_inputs(region_en);
      tick();
      elapsed++;
    end

    decoding = 0;
    decodes++;
    if (pass_outputs != OUTPUTS)
      fail($sformatf("pass gave %0d outputs, expected %0d", pass_outputs, OUTPUTS));
  endtask

  task automatic power_up();
    code_a_laser = laser_bits(CODE_A_BITS);
    code_b_laser = laser_bits(CODE_B_BITS);
    if (golay_code(1'b0) !== code_a_laser || golay_code(1'b1) !== code_b_laser)
      fail("codes from the correlator stages differ from the laser bits");
    code_bits = golay_code(code_sel);
    forget_bins();

    #(1.0);
    rst_core_n = 1'b0;
    region_en  = 1'b1;
    judging    = 1;
    idle_inputs(1'b0);
    repeat (RESET_CYCLES) begin
      tick();
      idle_inputs(1'b0);
    end
    rst_core_n = 1'b1;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Typical timing: wider windows than the least, region off between shots
  task automatic run_workload();
    code_sel  = 1'b0;
    data_kind = DATA_FIBER;
    shot_lead = 8;
    shot_tail = 24;
    power_up();
    measurement(2, 64, 420);
    decode(9, 24);
    idle(200);
  endtask

  // The second pass reads the zeros that the first wrote behind its reads.
  // The region runs between the passes, so the idle outputs are seen.
  task automatic run_decode_twice();
    code_sel = 1'b0;
    power_up();
    measurement(1, 16, SHOT_GAP);
    decode(DECODE_GAP, 20);
    free_percent = 100;
    idle(300);
    decode(40, 20);
    free_percent = 0;
    idle(100);
  endtask

  // Code B, so that the pass starts within the tail of the slice's own last
  // shot and the first stall falls in the cycle after dec_start
  task automatic run_stall();
    code_sel      = 1'b1;
    free_percent  = 50;
    free_stretch  = 40;
    stall_percent = 35;
    stall_stretch = 24;
    toggle_edges  = scaled(3000);
    long_stall_at = scaled(9000);
    long_stall    = 600;
    power_up();
    measurement(1, 30, SHOT_GAP + 20);
    decode(DECODE_GAP + 1, 30);
    idle(300);
  endtask

  // The region runs through the other code's shots, which must pass by
  task automatic run_code_b();
    code_sel     = 1'b1;
    free_percent = 100;
    power_up();
    measurement(2, 16, SHOT_GAP);
    decode(DECODE_GAP, 20);
    free_percent = 0;
    idle(100);
  endtask

  // Resets in a shot, in a stalled decode and in the flush. Each is followed
  // by bin 0 of a new measurement in the first cycle after it ends.
  task automatic run_reset();
    code_sel      = 1'b0;
    free_percent  = 30;
    free_stretch  = 20;
    stall_percent = 20;
    stall_stretch = 8;
    power_up();
    shot(1'b0, 1'b0, 1'b1, 16);
    shot(1'b0, 1'b1, 1'b0, SHOT_GAP, $urandom_range(scaled(15000), scaled(1000)));
    measurement(1, 0, SHOT_GAP);
    decode(DECODE_GAP, 20, $urandom_range(scaled(12000), scaled(2000)));
    measurement(1, 0, SHOT_GAP);
    decode(DECODE_GAP, 20, $urandom_range(BINS + CODE_LENGTH - 2, BINS + 2));
    measurement(1, 0, SHOT_GAP);
    decode(DECODE_GAP, 20);
    idle(100);

    // Scan shift after whole shots, then a pass of the bins stored before it
    measurement(1, 0, SHOT_GAP);
    idle(SHOT_TAIL);
    scan_shift(SHIFT_CYCLES);
    decode(DECODE_GAP, 20, -1, -1, chains_seen);
    idle(100);
  endtask

  // The reset stepped through every cycle from a shot's last bin to the
  // first outputs of its pass, each step a new first shot
  task automatic run_reset_sweep();
    code_sel = 1'b1;
    power_up();
    for (int step = 0; step <= DECODE_GAP + 12; step++) begin
      shot(1'b1, 1'b0, 1'b1, (step == 0) ? 16 : 0);
      decode(DECODE_GAP, 20, -1, step);
    end
    measurement(1, 0, SHOT_GAP);
    decode(DECODE_GAP, 20);
    idle(100);
  endtask

  // Least windows and gaps, full-scale bins, a new measurement right after
  // the last output of a pass
  task automatic run_limits();
    code_sel  = 1'b0;
    data_kind = DATA_EXTREME;
    power_up();
    measurement(1, SHOT_LEAD, SHOT_GAP);
    decode(DECODE_GAP, 0);
    measurement(1, SHOT_LEAD, SHOT_GAP);
    decode(DECODE_GAP, 0);
    idle(100);
  endtask

  // ===========================================================================
  // Run selection, watchdog and verdict
  // ===========================================================================

  // Every run must have exercised what it claims
  function automatic void require(bit condition, string what);
    if (!condition)
      fail($sformatf("run %s did not exercise %s", test_name, what));
  endfunction

  function automatic void summary();
    $display("SUMMARY test %s: %0d outputs in %0d whole passes of %0d decodes, %0d shots own, %0d other",
             test_name, outputs_checked, passes_checked, decodes, own_shots, other_shots);
    $display("SUMMARY %0d zero checks, %0d quiet enabled edges, %0d held edges, %0d stall cycles",
             zero_checks, quiet_clocked, hold_checks, stall_cycles);
    $display("SUMMARY %0d other-code bins at enabled edges, %0d resets, %0d reset checks",
             foreign_bins, resets, reset_checks);
    if (shift_windows > 0)
      $display("SUMMARY %0d scan shift windows, scan_out %s, %0d outputs timed but not compared",
               shift_windows, chains_seen ? "moved" : "quiet", unjudged);
    $display("SUMMARY %0d errors in %0d cycles, %0.1f us simulated", errors, cycles,
             $realtime / 1000.0);
  endfunction

  initial begin
    #(1.0e7);
    fail($sformatf("watchdog: run %s still going after 10 ms", test_name));
    summary();
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period));

    case (test_name)
      "workload":     run_workload();
      "decode_twice": run_decode_twice();
      "stall":        run_stall();
      "code_b":       run_code_b();
      "reset":        run_reset();
      "reset_sweep":  run_reset_sweep();
      "limits":       run_limits();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    require(zero_checks > 1000 && hold_checks >= 50, "idle outputs");
    case (test_name)
      "workload":
        require(passes_checked == 1 && own_shots == 4 && other_shots == 4, "one profile of two groups");
      "decode_twice":
        require(passes_checked == 2 && quiet_clocked > 300, "two passes with the region running between");
      "stall":
        require(passes_checked == 1 && stall_cycles > 4000 && foreign_bins > 1000,
                "a pass under stalls and other-code bins at enabled edges");
      "code_b":
        require(passes_checked == 1 && own_shots == 4 && foreign_bins == 4 * BINS,
                "code B with every code A bin at an enabled edge");
      "reset":
        require(passes_checked == 2 && decodes == 2 && resets == 4 && shift_windows == 1,
                "three cuts, a scan shift and two whole passes");
      "reset_sweep":
        require(passes_checked == 1 && resets == DECODE_GAP + 13 && outputs_checked > OUTPUTS,
                "every step and one whole pass");
      "limits":
        require(passes_checked == 2, "two passes at the least timing");
      default: ;
    endcase

    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
