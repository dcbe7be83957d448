// =============================================================================
// dtsp_tb_shots.sv      ADC driver and laser output checker
// =============================================================================

`timescale 1ns/1ps

module dtsp_tb_shots
  import dtsp_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      core_cycle,
  input  logic        laser_trig,
  input  logic        laser_code,
  output logic [27:0] adc_as_data,
  output logic [27:0] adc_st_data,
  output int          acquisitions
);

  localparam real SKEW = 2.0;

  typedef enum { STIMULUS_CASE, STIMULUS_RANDOM } stimulus_t;

  // ===========================================================================
  // State shared with the test sequences
  // ===========================================================================

  // Every variable starts from a stated value, because a gate-level run may
  // fill the bench's uninitialised variables at random.
  bit          checking            = 0;
  dtsp_case    active              = null;
  stimulus_t   stimulus            = STIMULUS_RANDOM;

  bit          code_a [MAX_LENGTH];
  bit          code_b [MAX_LENGTH];
  int          length              = 64;

  // Laser expectation for the profile in progress
  bit          armed               = 0;
  int          shots_expected      = 0;
  int          shots_seen          = 0;
  int          period              = 0;
  int          trig_delay          = 0;
  longint      first_deadline      = -1;
  longint      armed_cycle         = 0;
  longint      last_trigger        = -(64'sd1 << 40);
  longint      first_trigger       = 0;
  longint      final_bin_cycle     = 0;
  bit          window_pending      = 0;

  // Stimulus bookkeeping, which follows the triggers that actually occur
  int          drive_shot          = 0;
  longint      window_start        = 0;
  bit          window_open         = 0;
  logic [31:0] noise_state         = 32'h1;

  int          triggers_checked    = 0;
  int          code_cycles_checked = 0;
  int          idle_cycles_checked = 0;
  int          bins_driven         = 0;
  int          shots_cut           = 0;
  int          silent_errors       = 0;

  // Bank writes seen by the probe, against the bins at the ADC port
  localparam int LATENCY_LIMIT = 10;

  real         edge_time           = 0.0;
  real         edge_step           = 1.0;
  longint      slice_window [4]    = '{0, 0, 0, 0};
  int          slice_word [4]      = '{-1, -1, -1, -1};
  int          latency_low [2]     = '{1000, 1000};
  int          latency_high [2]    = '{0, 0};
  longint      latency_checked     = 0;
  int          shots_written       = 0;

  initial begin
    acquisitions = 0;
    adc_as_data  = '0;
    adc_st_data  = '0;
    golay_codes(length, code_a, code_b);
  end

  // ===========================================================================
  // Test sequence interface
  // ===========================================================================

  function automatic void set_length(int code_length);
    length = code_length;
    golay_codes(length, code_a, code_b);
  endfunction

  // Called before the START write: the first trigger may come from now on.
  function automatic void arm(dtsp_case profile_case, stimulus_t mode, int groups, int shot_period,
                              int delay);
    active          = profile_case;
    stimulus        = mode;
    armed           = 1;
    shots_expected  = 4 * effective_groups(groups);
    shots_seen      = 0;
    trig_delay      = delay;
    period          = effective_period(shot_period, delay, length);
    first_deadline  = -1;
    armed_cycle     = core_cycle;
    last_trigger    = -(64'sd1 << 40);
    window_pending  = 0;
    drive_shot      = 0;
    window_open     = 0;
    noise_state     = (profile_case != null) ? profile_case.noise_seed : 32'h1;
  endfunction

  // Called when the START response arrives. The register write lies between
  // the last request byte and the first response byte, and the first trigger
  // follows it within 64 cycles.
  function automatic void set_start_window(longint request_cycle, longint response_cycle);
    if (!armed)
      return;
    first_deadline = response_cycle + 64;
    if (shots_seen > 0 && first_trigger <= request_cycle)
      laser_error($sformatf("first laser_trig in cycle %0d, before the START request ended in %0d",
                            first_trigger, request_cycle));
  endfunction

  function automatic void disarm();
    armed          = 0;
    window_pending = 0;
    window_open    = 0;
    last_trigger   = -(64'sd1 << 40);
  endfunction

  function automatic bit expected_code(int shot, int bit_index);
    int shot_type = shot % 4;
    bit value     = (shot_type < 2) ? code_a[bit_index] : code_b[bit_index];
    return value ^ (shot_type % 2 == 1);
  endfunction

  // ===========================================================================
  // Laser check and ADC drive, once per clk_core cycle
  // ===========================================================================

  always begin
    @(posedge clk_core);
    edge_step = $realtime - edge_time;
    edge_time = $realtime;
    #(SKEW);
    if (checking)
      check_laser();
    check_bank_writes();
    drive_adc();
  end

  // Both laser outputs fall as the core reset is asserted.
  always @(negedge rst_core_n) begin
    #0.1;
    if (checking && (laser_trig !== 1'b0 || laser_code !== 1'b0))
      laser_error("laser outputs still high after rst_core_n fell");
  end

  function automatic void laser_error(string message);
    if (silent_errors < 40)
      fail($sformatf("cycle %0d: %s", core_cycle, message));
    silent_errors++;
  endfunction

  function automatic void check_laser();
    bit     expected_trig = 0;
    bit     expected_bit  = 0;
    longint since;

    if (!rst_core_n) begin
      if (laser_trig !== 1'b0 || laser_code !== 1'b0)
        laser_error($sformatf("laser outputs %b%b during core reset", laser_trig, laser_code));
      if (shots_seen > 0 && core_cycle - last_trigger <= length)
        shots_cut++;
      disarm();
      return;
    end

    // Expected trigger
    if (armed && shots_seen > 0 && shots_seen < shots_expected)
      expected_trig = (core_cycle == last_trigger + period);

    // Code bit after each trigger
    if (shots_seen > 0) begin
      since = core_cycle - last_trigger;
      if (since >= 1 && since <= length)
        expected_bit = expected_code(shots_seen - 1, int'(since - 1));
    end

    if (laser_trig === 1'b1) begin
      if (!armed || shots_seen >= shots_expected) begin
        laser_error("laser_trig with no shot due");
      end else if (shots_seen == 0) begin
        if (core_cycle <= armed_cycle)
          laser_error("first laser_trig before the START write");
        first_trigger = core_cycle;
        triggers_checked++;
      end else if (!expected_trig) begin
        laser_error($sformatf("laser_trig %0d cycles after the previous one, expected %0d",
                              core_cycle - last_trigger, period));
      end else begin
        triggers_checked++;
      end
      if (armed && shots_seen < shots_expected) begin
        shots_seen++;
        last_trigger = core_cycle;
        if (shots_seen == shots_expected) begin
          final_bin_cycle = core_cycle + trig_delay + BINS - 1;
          window_pending  = 1;
        end
      end
      if (laser_code !== 1'b0)
        laser_error("laser_code high in the trigger cycle");
      return;
    end

    if (laser_trig !== 1'b0)
      laser_error("laser_trig unknown");
    if (expected_trig)
      laser_error($sformatf("laser_trig missing %0d cycles after the previous one", period));
    if (armed && shots_seen == 0 && first_deadline >= 0 && core_cycle > first_deadline)
      laser_error("no laser_trig within 64 cycles of the START write");

    if (laser_code !== expected_bit)
      laser_error($sformatf("laser_code %b, expected %b (shot %0d, %0d cycles after trigger)",
                            laser_code, expected_bit, shots_seen - 1, core_cycle - last_trigger));
    else if (shots_seen > 0 && core_cycle - last_trigger <= length)
      code_cycles_checked++;
    else
      idle_cycles_checked++;

    // Acquisition complete once the final bin is on the port
    if (window_pending && core_cycle == final_bin_cycle) begin
      window_pending = 0;
      armed          = 0;
      acquisitions++;
    end
  endfunction

  // ===========================================================================
  // ADC words
  // ===========================================================================

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [27:0] sample_pair(int value);
    int          noise;
    int          first;
    int          second;
    longint      span;
    noise_state = xorshift(noise_state);
    span        = 2 * active.noise_amp + 1;
    noise       = int'(longint'(noise_state) % span) - active.noise_amp;
    first       = (value >>> 1) + noise;
    second      = value - (value >>> 1);
    return {second[13:0], first[13:0]};
  endfunction

  // ===========================================================================
  // ADC port to bank write
  // ===========================================================================

  // Each slice of the shot's code writes words 0 to 8191 of the shot in
  // order. The latency of a bin counts the clk_core cycles from the edge
  // that registers it at the ADC port to the edge that writes its word at
  // the macro pins, so the even bin also waits for its partner.
  function automatic void open_bank_shot(int code);
    if (!banks_visible())
      return;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice % 2 != code)
        continue;
      if (checking && slice_word[slice] >= 0 && slice_word[slice] < BINS / 2)
        fail($sformatf("slice %0d wrote only %0d words of its previous shot", slice,
                       slice_word[slice]));
      slice_word[slice]   = 0;
      slice_window[slice] = window_start;
    end
  endfunction

  function automatic void check_bank_writes();
    bank_write_t entry;
    longint      write_edge;
    longint      latency;
    int          word;
    while (bank_writes.size() > 0) begin
      entry      = bank_writes.pop_front();
      word       = entry.bank + 4 * entry.address;
      write_edge = core_cycle - longint'((edge_time - entry.time_ns) / edge_step);
      if (!checking || !rst_core_n || slice_word[entry.slice] < 0
          || slice_word[entry.slice] >= BINS / 2)
        continue;
      if (word != slice_word[entry.slice]) begin
        fail($sformatf("slice %0d wrote word %0d, expected word %0d of the shot", entry.slice,
                       word, slice_word[entry.slice]));
        slice_word[entry.slice] = -1;
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        latency = write_edge - (slice_window[entry.slice] + 2 * word + half + 1);
        if (latency < latency_low[half])
          latency_low[half] = int'(latency);
        if (latency > latency_high[half])
          latency_high[half] = int'(latency);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("slice %0d bin %0d written %0d cycles after the ADC port, limit %0d",
                         entry.slice, 2 * word + half, latency, LATENCY_LIMIT));
        latency_checked++;
      end
      slice_word[entry.slice]++;
      if (slice_word[entry.slice] == BINS / 2)
        shots_written++;
    end
  endfunction

  // A core reset abandons the shots in progress.
  always @(negedge rst_core_n) begin
    foreach (slice_word[slice])
      slice_word[slice] = -1;
    bank_writes.delete();
  end

  // Every shot that was opened has been written whole.
  function automatic void check_shots_written();
    foreach (slice_word[slice])
      if (slice_word[slice] >= 0 && slice_word[slice] < BINS / 2)
        fail($sformatf("slice %0d wrote only %0d words of its last shot", slice,
                       slice_word[slice]));
  endfunction

  function automatic void drive_adc();
    longint bin;
    int     shot_type;

    if (!rst_core_n)
      window_open = 0;

    // A trigger opens the next window, whether or not it was due.
    if (rst_core_n && laser_trig === 1'b1) begin
      window_start = core_cycle + trig_delay;
      window_open  = 1;
      shot_type    = drive_shot % 4;
      drive_shot++;
      open_bank_shot(shot_type / 2);
    end

    bin = core_cycle - window_start;
    if (window_open && bin >= BINS)
      window_open = 0;

    if (window_open && bin >= 0 && stimulus == STIMULUS_CASE && active != null) begin
      shot_type   = (drive_shot - 1) % 4;
      adc_as_data = sample_pair(active.level[active.level_index(shot_type, 0, int'(bin))]);
      adc_st_data = sample_pair(active.level[active.level_index(shot_type, 1, int'(bin))]);
      bins_driven++;
    end else begin
      adc_as_data = 28'($urandom);
      adc_st_data = 28'($urandom);
    end
  endfunction

endmodule
