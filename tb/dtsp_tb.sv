// =============================================================================
// dtsp_tb.sv            Self-checking top-level testbench of dtsp_top
// =============================================================================

`timescale 1ns/1ps

module dtsp_tb;

  import dtsp_tb_pkg::*;

  // ===========================================================================
  // Clocks, resets and time base
  // ===========================================================================

  // A run may set the host and ring clocks with +host_ns, +ring_ns,
  // +host_phase_ns and +ring_phase_ns. The default first edges are offset by
  // odd picoseconds, so that with the default periods no edge ever meets an
  // edge or a sampling point of another clock.
  function automatic real real_plusarg(string name, real default_value);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return default_value;
  endfunction

  real host_period = real_plusarg("host_ns", 20.0);
  real ring_period = real_plusarg("ring_ns", 40.0);
  real host_phase  = real_plusarg("host_phase_ns", 3.001);
  real ring_phase  = real_plusarg("ring_phase_ns", 7.003);

  // Each reset lasts 16 cycles of the slowest clock it must reach, which is
  // 640, 320 and 640 ns at the nominal periods.
  function automatic real core_reset_min();
    return 16.0 * ring_period;
  endfunction

  function automatic real host_reset_min();
    return 16.0 * host_period;
  endfunction

  function automatic real ring_reset_min();
    return 16.0 * ring_period;
  endfunction

  // A packet whose first byte is on the ring port in the cycle after the one
  // holding the rst_ring_n release is taken at the 1st edge after the rise.
  // Packets taken at edges 1 to 4 are dropped, and from edge 6 on handled.
  localparam int RING_LAST_DROPPED = 3;
  localparam int RING_FIRST_TAKEN  = 5;

  real    core_period = 11.764;
  logic   clk_core    = 1'b0;
  logic   clk_host    = 1'b0;
  logic   clk_ring    = 1'b0;
  longint core_cycle  = 0;
  longint ring_cycle  = 0;

  logic   rst_core_n  = 1'b0;
  logic   rst_host_n  = 1'b0;
  logic   rst_ring_n  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 11.764;
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
    end
  end

  initial begin
    #(host_phase);
    forever begin
      clk_host = 1'b1;
      #(host_period / 2.0);
      clk_host = 1'b0;
      #(host_period / 2.0);
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // Edge times and periods as seen, which the delays round to the time
  // precision
  real core_rise_ns     = 0.0;
  real core_period_seen = 0.0;
  real host_rise_ns     = 0.0;
  real host_period_seen = 0.0;

  always @(posedge clk_core) begin
    if (core_rise_ns > 0.0)
      core_period_seen = $realtime - core_rise_ns;
    core_rise_ns = $realtime;
  end

  always @(posedge clk_host) begin
    if (host_rise_ns > 0.0)
      host_period_seen = $realtime - host_rise_ns;
    host_rise_ns = $realtime;
  end

  // Time from a moment to the next clk_core rising edge after it
  function automatic real core_edge_lead(real moment);
    real since = moment - core_rise_ns;
    return core_period_seen - (since - core_period_seen * $floor(since / core_period_seen));
  endfunction

  // ===========================================================================
  // Design and bench components
  // ===========================================================================

  logic [27:0] adc_as_data;
  logic [27:0] adc_st_data;
  logic        laser_trig;
  logic        laser_code;
  logic [31:0] host_data;
  logic        host_valid;
  logic        host_last;
  logic        host_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [19:0] scan_in     = '0;
  logic [19:0] scan_out;
  int          acquisitions;

`ifdef DTSP8K
  dtsp8k_top dut (
`else
  dtsp_top dut (
`endif
    .clk_core       (clk_core),
    .clk_host       (clk_host),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_host_n     (rst_host_n),
    .rst_ring_n     (rst_ring_n),
    .adc_as_data    (adc_as_data),
    .adc_st_data    (adc_st_data),
    .laser_trig     (laser_trig),
    .laser_code     (laser_code),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_ready     (host_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dtsp_tb_shots shots (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .core_cycle   (core_cycle),
    .laser_trig   (laser_trig),
    .laser_code   (laser_code),
    .adc_as_data  (adc_as_data),
    .adc_st_data  (adc_st_data),
    .acquisitions (acquisitions)
  );

  dtsp_tb_host host (
    .clk_host     (clk_host),
    .rst_host_n   (rst_host_n),
    .rst_core_n   (rst_core_n),
    .core_cycle   (core_cycle),
    .host_data    (host_data),
    .host_valid   (host_valid),
    .host_last    (host_last),
    .host_ready   (host_ready),
    .acquisitions (acquisitions)
  );

  dtsp_tb_ring ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_cycle     (ring_cycle),
    .core_cycle     (core_cycle),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ===========================================================================
  // Register model
  // ===========================================================================

  logic [31:0] shadow [16];
  logic [63:0] offset_memory [OFFSET_SPAN];
  bit          offset_known [OFFSET_SPAN];
  logic [31:0] holding_lo;
  logic [31:0] holding_hi;
  bit          holding_lo_known;
  logic [31:0] sticky;
  int          code_length = 64;

  // The offset tables keep their contents through every reset, and the
  // holding registers have no reset value.
  function automatic void reset_register_model();
    foreach (shadow[i])
      shadow[i] = reset_value(16'(i));
    holding_lo_known = 0;
    holding_lo       = '0;
    holding_hi       = '0;
    sticky           = '0;
  endfunction

  initial begin
    reset_register_model();
    foreach (offset_known[i])
      offset_known[i] = 0;
  end

  always @(negedge rst_core_n)
    reset_register_model();

  // OFFSET_ADDR spans 4,096 words, and the derivative's table only the first
  // 2,048. Offset accesses beyond the table are refused.
  function automatic bit offset_beyond(logic [15:0] addr);
    return addr inside {ADDR_OFFSET_LO, ADDR_OFFSET_HI}
           && int'(shadow[ADDR_OFFSET_ADDR][11:0]) >= OFFSET_WORDS;
  endfunction

  function automatic string register_name(logic [15:0] addr);
    case (addr)
      ADDR_ID:          return "ID";
      ADDR_CONFIG:      return "CONFIG";
      ADDR_CONTROL:     return "CONTROL";
      ADDR_STATUS:      return "STATUS";
      ADDR_SHOT_PERIOD: return "SHOT_PERIOD";
      ADDR_TRIG_DELAY:  return "TRIG_DELAY";
      ADDR_SHOT_GROUPS: return "SHOT_GROUPS";
      ADDR_DARK_AS:     return "DARK_AS";
      ADDR_DARK_ST:     return "DARK_ST";
      ADDR_ATTEN:       return "ATTEN";
      ADDR_GAMMA:       return "GAMMA";
      ADDR_OFFSET_ADDR: return "OFFSET_ADDR";
      ADDR_OFFSET_LO:   return "OFFSET_LO";
      ADDR_OFFSET_HI:   return "OFFSET_HI";
      default:          return $sformatf("address %h", addr);
    endcase
  endfunction

  // Effect of a write that the node answered as done
  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    logic [11:0] word;
    logic [11:0] next_word;
    case (addr)
      ADDR_STATUS:
        sticky = sticky & ~(data & STATUS_STICKY);
      ADDR_OFFSET_LO: begin
        holding_lo       = data;
        holding_lo_known = 1;
      end
      ADDR_OFFSET_HI: begin
        word                = shadow[ADDR_OFFSET_ADDR][11:0];
        holding_hi          = data;
        offset_memory[word] = {data, holding_lo};
        offset_known[word]  = holding_lo_known;
        next_word           = word + 12'd1;
        shadow[ADDR_OFFSET_ADDR] = 32'(next_word);
      end
      default:
        if (field_mask(addr) != 0)
          shadow[addr] = data & field_mask(addr);
    endcase
  endfunction

  // The working copies of a START that starts a measurement are the
  // settings as they read at that moment.
  function automatic void note_start();
    if (floor_used(int'(shadow[ADDR_SHOT_PERIOD]), int'(shadow[ADDR_TRIG_DELAY]), code_length))
      sticky[STATUS_FLOOR_USED] = 1'b1;
  endfunction

  function automatic void note_fill();
    for (int i = 0; i < OFFSET_WORDS; i++) begin
      offset_memory[i] = {holding_hi, holding_lo};
      offset_known[i]  = holding_lo_known;
    end
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  logic [1:0] write_status = 2'b00;

  task automatic do_write(input logic [15:0] addr, input logic [31:0] data,
                          input logic [1:0] expected);
    bit          responded;
    logic [1:0]  status;
    logic [31:0] value;
    bit          beyond = offset_beyond(addr);
    if (beyond)
      expected = RING_REFUSED;
    ring.access(1'b1, addr, data, responded, status, value);
    write_status = responded ? status : RING_REQUEST;
    if (!responded)
      return;
    if (status !== expected)
      fail($sformatf("write %h to %s: status %b, expected %b", data, register_name(addr), status,
                     expected));
    if (status == RING_DONE)
      note_write(addr, data);
    else if (beyond)
      sticky[STATUS_OFFSET_REFUSED] = 1'b1;
  endtask

  task automatic do_read(input logic [15:0] addr, output logic [31:0] value,
                         input logic [1:0] expected);
    bit         responded;
    logic [1:0] status;
    ring.access(1'b0, addr, 32'h0, responded, status, value);
    if (responded && status !== expected)
      fail($sformatf("read of %s: status %b, expected %b", register_name(addr), status, expected));
  endtask

  function automatic logic [31:0] config_value();
    return {CONFIG_BINS, 8'd4, 8'(code_length)};
  endfunction

  // Reads a register and compares it with the model where the model knows it.
  task automatic do_check(logic [15:0] addr);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] word;
    bit          known = 1;
    if (offset_beyond(addr)) begin
      do_read(addr, value, RING_REFUSED);
      return;
    end
    do_read(addr, value, RING_DONE);
    word = shadow[ADDR_OFFSET_ADDR][11:0];
    case (addr)
      ADDR_ID:        expected = ID_VALUE;
      ADDR_CONFIG:    expected = config_value();
      ADDR_CONTROL:   expected = 32'h0;
      ADDR_STATUS:    known = 0;
      ADDR_OFFSET_LO: begin
        expected = offset_memory[word][31:0];
        known    = offset_known[word];
      end
      ADDR_OFFSET_HI: begin
        expected = offset_memory[word][63:32];
        known    = offset_known[word];
      end
      default:        expected = shadow[addr];
    endcase
    if (known && value !== expected)
      fail($sformatf("%s reads %h, expected %h", register_name(addr), value, expected));
  endtask

  task automatic check_all_registers();
    for (int addr = 0; addr <= 13; addr++)
      if (addr != ADDR_STATUS)
        check_reg(16'(addr));
  endtask

  // Phase bits must match exactly, sticky bits as the model has them.
  task automatic do_status(logic [3:0] phases, string where);
    logic [31:0] value;
    logic [31:0] expected = {19'h0, sticky[12:8], 4'h0, phases};
    do_read(ADDR_STATUS, value, RING_DONE);
    if (value !== expected)
      fail($sformatf("STATUS %h %s, expected %h", value, where, expected));
  endtask

  // One process runs every register access, so that the sequences only post
  // a request and wait for it, which keeps the simulator from copying the
  // access into every call site.
  typedef enum { REG_WRITE, REG_READ, REG_CHECK, REG_STATUS } register_op_t;

  register_op_t register_op;
  bit           register_pending = 0;
  logic [15:0]  register_addr;
  logic [31:0]  register_data;
  logic [1:0]   register_expected;
  logic [3:0]   register_phases;
  string        register_where;
  logic [31:0]  register_value;

  always begin
    wait (register_pending);
    case (register_op)
      REG_WRITE: do_write(register_addr, register_data, register_expected);
      REG_READ:  do_read(register_addr, register_value, register_expected);
      REG_CHECK: do_check(register_addr);
      default:   do_status(register_phases, register_where);
    endcase
    register_pending = 0;
  end

  task automatic post_register(register_op_t which);
    register_op      = which;
    register_pending = 1;
    wait (!register_pending);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = RING_DONE);
    register_addr     = addr;
    register_data     = data;
    register_expected = expected;
    post_register(REG_WRITE);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value,
                          input logic [1:0] expected = RING_DONE);
    register_addr     = addr;
    register_expected = expected;
    post_register(REG_READ);
    value = register_value;
  endtask

  task automatic check_reg(logic [15:0] addr);
    register_addr = addr;
    post_register(REG_CHECK);
  endtask

  task automatic check_status(logic [3:0] phases, string where);
    register_phases = phases;
    register_where  = where;
    post_register(REG_STATUS);
  endtask

  localparam logic [3:0] PHASE_IDLE    = 4'b0000;
  localparam logic [3:0] PHASE_ACQUIRE = 4'b0011;
  localparam logic [3:0] PHASE_DECODE  = 4'b0101;
  localparam logic [3:0] PHASE_FILL    = 4'b1000;

  // ===========================================================================
  // Resets
  // ===========================================================================

  longint ring_release_cycle = 0;
  longint core_assert_ring   = 0;
  longint core_release_ring  = 0;

  task automatic pulse_resets(real core_ns, real host_ns, real ring_ns);
    fork
      if (core_ns > 0) begin
        rst_core_n = 1'b0;
        core_assert_ring = ring_cycle;
        #(core_ns);
        rst_core_n = 1'b1;
        core_release_ring = ring_cycle;
      end
      if (host_ns > 0) begin
        rst_host_n = 1'b0;
        #(host_ns);
        rst_host_n = 1'b1;
      end
      if (ring_ns > 0) begin
        rst_ring_n = 1'b0;
        #(ring_ns);
        rst_ring_n = 1'b1;
        ring_release_cycle = ring_cycle;
      end
    join
  endtask

  // Power-up: every reset at the given length, checks on once they act.
  task automatic bring_up(real core_ns, real host_ns, real ring_ns);
    logic [31:0] value;
    if (core_ns < core_reset_min())
      core_ns = core_reset_min();
    if (host_ns < host_reset_min())
      host_ns = host_reset_min();
    if (ring_ns < ring_reset_min())
      ring_ns = ring_reset_min();
    fork
      pulse_resets(core_ns, host_ns, ring_ns);
      begin
        #(20.0);
        shots.checking = 1;
        host.checking  = 1;
        ring.checking  = 1;
      end
    join
    ring.idle(12);
    read_reg(ADDR_CONFIG, value);
    if (value[15:8] != 8'd4 || value[31:16] != CONFIG_BINS
        || (value[7:0] != 8'd64 && value[7:0] != 8'd32))
      fail($sformatf("CONFIG reads %h", value));
    code_length = value[7:0];
    shots.set_length(code_length);
    check_reg(ADDR_ID);
  endtask

  // ===========================================================================
  // Profiles
  // ===========================================================================

  dtsp_case cases [string];

  function automatic dtsp_case load_case(string name);
    dtsp_case item;
    string    folder;
    if (cases.exists(name))
      return cases[name];
    item = new(name);
    if (!$value$plusargs("cases=%s", folder))
      folder = CASE_FOLDER;
    void'(item.load(folder));
    cases[name] = item;
    return item;
  endfunction

  task automatic write_settings(dtsp_case item, int groups = -1);
    write_reg(ADDR_SHOT_PERIOD, item.shot_period);
    write_reg(ADDR_TRIG_DELAY, item.trig_delay);
    write_reg(ADDR_SHOT_GROUPS, groups >= 0 ? groups : item.shot_groups);
    write_reg(ADDR_DARK_AS, item.dark_as);
    write_reg(ADDR_DARK_ST, item.dark_st);
    write_reg(ADDR_ATTEN, 32'(item.atten));
    write_reg(ADDR_GAMMA, item.gamma);
  endtask

  task automatic check_settings();
    for (int addr = ADDR_SHOT_PERIOD; addr <= ADDR_GAMMA; addr++)
      check_reg(16'(addr));
  endtask

  // FILLING lasts at least the macro writes of the fill, one word of each
  // macro per cycle after the FILL write, which lies inside the request's
  // turnaround, and ends soon after them.
  task automatic fill_offsets();
    longint      written_after;
    longint      written_before;
    logic [31:0] value;
    int          polls = 0;
    write_reg(ADDR_CONTROL, CONTROL_FILL);
    written_after  = ring.request_core;
    written_before = ring.response_core;
    note_fill();
    forever begin
      read_reg(ADDR_STATUS, value);
      polls++;
      if (ring.response_core < written_after + FILL_CYCLES && !value[STATUS_FILLING])
        fail($sformatf("FILLING clear %0d cycles after the FILL write", ring.response_core
                       - written_after));
      if (ring.request_core > written_before + FILL_CYCLES + 64 && value[STATUS_FILLING])
        fail($sformatf("FILLING still set %0d cycles after the FILL write", ring.request_core
                       - written_before));
      if (value[STATUS_BUSY] || value[STATUS_ACQUIRE] || value[STATUS_DECODE])
        fail($sformatf("STATUS %h during FILL", value));
      if (!value[STATUS_FILLING] || polls > 100)
        break;
    end
  endtask

  // Single words go in file order; the address write is skipped where the
  // address register has already stepped to the word.
  task automatic write_offset_words(dtsp_case item);
    foreach (item.offset_word[k]) begin
      if (shadow[ADDR_OFFSET_ADDR] != item.offset_word[k])
        write_reg(ADDR_OFFSET_ADDR, item.offset_word[k]);
      write_reg(ADDR_OFFSET_LO, item.offset_lo[k]);
      write_reg(ADDR_OFFSET_HI, item.offset_hi[k]);
    end
  endtask

  task automatic program_case(dtsp_case item, int groups = -1);
    if (item.length != code_length)
      fail($sformatf("case %s is for CODE_LENGTH %0d, the design has %0d", item.name,
                     item.length, code_length));
    write_settings(item, groups);
    check_settings();
    write_reg(ADDR_OFFSET_LO, item.fill_lo);
    write_reg(ADDR_OFFSET_HI, item.fill_hi);
    fill_offsets();
    write_offset_words(item);
  endtask

  task automatic start_profile(dtsp_case item, bit with_data = 1);
    shots.arm(item, with_data ? shots.STIMULUS_CASE : shots.STIMULUS_RANDOM,
              int'(shadow[ADDR_SHOT_GROUPS]), int'(shadow[ADDR_SHOT_PERIOD]),
              int'(shadow[ADDR_TRIG_DELAY]));
    if (with_data)
      host.arm(item);
    write_reg(ADDR_CONTROL, CONTROL_START);
    if (write_status == RING_DONE)
      note_start();
    shots.set_start_window(ring.request_core, ring.response_core);
  endtask

  function automatic longint profile_budget();
    return longint'(shots.shots_expected) * shots.period + 120000;
  endfunction

  task automatic wait_shots(int count);
    longint limit = core_cycle + profile_budget();
    while (shots.shots_seen < count && shots.armed && core_cycle < limit)
      @(posedge clk_core);
    if (shots.shots_seen < count)
      fail($sformatf("only %0d laser shots of %0d", shots.shots_seen, count));
  endtask

  task automatic wait_words(int count);
    longint limit = core_cycle + profile_budget();
    while (host.index < count && host.armed && core_cycle < limit)
      @(posedge clk_host);
    if (host.index < count)
      fail($sformatf("only %0d host words of %0d", host.index, count));
  endtask

  // Waits for the profile's last word and checks the status that follows it.
  task automatic finish_profile(string where, bit idle_after = 1);
    int done_before = host.profiles_done;
    longint limit   = core_cycle + profile_budget();
    while (host.profiles_done == done_before && core_cycle < limit)
      @(posedge clk_host);
    if (host.profiles_done == done_before) begin
      fail($sformatf("%s: profile not complete, %0d words", where, host.index));
      return;
    end
    if (!idle_after)
      return;
    sticky[STATUS_DONE] = 1'b1;
    check_status(PHASE_IDLE, {"after ", where});
    write_reg(ADDR_STATUS, 32'h1 << STATUS_DONE);
    check_status(PHASE_IDLE, {"after clearing DONE, ", where});
  endtask

  // Polls STATUS until BUSY clears, for a profile whose words are not taken.
  task automatic wait_not_busy(string where);
    logic [31:0] value;
    longint      limit = core_cycle + profile_budget();
    do begin
      ring.idle(20);
      read_reg(ADDR_STATUS, value);
    end while (value[STATUS_BUSY] && core_cycle < limit);
    if (value[STATUS_BUSY])
      fail($sformatf("%s: BUSY never cleared", where));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    dtsp_case item = load_case("workload");
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;
    program_case(item);
    check_status(PHASE_IDLE, "before START");

    // Idle window for power
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(20000.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    start_profile(item);
    check_status(PHASE_ACQUIRE, "after START");
    wait_shots(1);
    $display("FIGURE acquire_start_ns %0d", longint'($realtime));
    wait_shots(3);
    check_status(PHASE_ACQUIRE, "during the third shot");
    wait_words(1);
    $display("FIGURE acquire_end_ns %0d", longint'($realtime));
    wait_words(scaled(3000));
    check_status(PHASE_DECODE, "during decode");
    finish_profile("workload");
    $display("FIGURE decode_end_ns %0d", longint'($realtime));
    report_profile_cycles();
  endtask

  // Cycles from the last shot's final bin at the ADC port to the clk_core
  // cycle in which the host took the last word. That cycle is the one in
  // progress at the accepting clk_host edge.
  task automatic report_profile_cycles();
    longint cycles = host.last_accept_core - shots.final_bin_cycle;
    $display("FIGURE profile_cycles %0d", cycles);
    if (cycles > PROFILE_MAX)
      fail($sformatf("profile took %0d cycles after the final bin, limit %0d", cycles,
                     PROFILE_MAX));
    if (cycles < BINS)
      fail($sformatf("profile took only %0d cycles after the final bin", cycles));
  endtask

  task automatic run_single_case(string name, int ready_percent);
    dtsp_case item = load_case(name);
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;
    program_case(item);
    host.ready_mode    = host.READY_RANDOM;
    host.ready_percent = ready_percent;
    start_profile(item);
    wait_shots(2);
    check_status(PHASE_ACQUIRE, "during the second shot");
    wait_words(scaled(4000));
    check_status(PHASE_DECODE, "during decode");
    finish_profile(name);
  endtask

  // Writes to the addresses one table length above single words of the
  // case are refused, so these words keep their values and the decode shows
  // that nothing wrapped onto them.
  task automatic check_beyond_words(dtsp_case item);
    int word;
    bit macro_end;
    foreach (item.offset_word[k]) begin
      word      = item.offset_word[k];
      macro_end = word inside {0, OFFSET_WORDS / 2 - 1, OFFSET_WORDS / 2, OFFSET_WORDS - 1};
      if (k % 8 != 0 && !macro_end)
        continue;
      write_reg(ADDR_OFFSET_ADDR, word + OFFSET_WORDS);
      write_reg(ADDR_OFFSET_LO, ~item.offset_lo[k]);
      write_reg(ADDR_OFFSET_HI, ~item.offset_hi[k]);
      check_reg(ADDR_OFFSET_ADDR);
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
    check_status(PHASE_IDLE, "after offset writes beyond the table");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    foreach (item.offset_word[k]) begin
      write_reg(ADDR_OFFSET_ADDR, item.offset_word[k]);
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
  endtask

  // Words in sequence over the whole table leave OFFSET_ADDR one beyond its
  // last word, where both holding writes are refused. The load procedure
  // must then start from an OFFSET_ADDR inside the table, as firmware does.
  int sequence_words = 0;

  task automatic load_whole_table(dtsp_case item);
    logic [31:0] value;
    write_reg(ADDR_OFFSET_ADDR, 0);
    for (int word = 0; word < OFFSET_WORDS; word++) begin
      write_reg(ADDR_OFFSET_LO, {4'hA, 12'(word), 4'h5, 12'(~word)});
      write_reg(ADDR_OFFSET_HI, {4'hC, 12'(~word), 4'h3, 12'(word)});
      sequence_words++;
    end
    read_reg(ADDR_OFFSET_ADDR, value);
    if (value != OFFSET_WORDS)
      fail($sformatf("OFFSET_ADDR reads %0d after %0d words in sequence, expected %0d",
                     value, OFFSET_WORDS, OFFSET_WORDS));

    write_reg(ADDR_OFFSET_LO, item.fill_lo);
    check_status(PHASE_IDLE, "after an OFFSET_LO write beyond the loaded table");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    write_reg(ADDR_OFFSET_HI, item.fill_hi);
    check_status(PHASE_IDLE, "after an OFFSET_HI write beyond the loaded table");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    check_reg(ADDR_OFFSET_ADDR);
    write_reg(ADDR_OFFSET_ADDR, 0);
  endtask

  // Both ends of both macros after a FILL
  task automatic check_macro_ends();
    int ends [4] = '{0, OFFSET_WORDS / 2 - 1, OFFSET_WORDS / 2, OFFSET_WORDS - 1};
    foreach (ends[k]) begin
      write_reg(ADDR_OFFSET_ADDR, ends[k]);
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
  endtask

  // Offsets written while idle, read back, refused while busy, then decoded.
  task automatic run_offsets();
    dtsp_case    item = load_case("offsets");
    logic [31:0] value;
    logic [11:0] word;
    int          first_word;
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;

    // Word 0 is written last. Where the table spans all 4,096 addresses, the
    // address wraps to it after word 4095.
    write_settings(item);
    if (OFFSET_WORDS < OFFSET_SPAN)
      load_whole_table(item);
    write_reg(ADDR_OFFSET_LO, item.fill_lo);
    write_reg(ADDR_OFFSET_HI, item.fill_hi);
    check_reg(ADDR_OFFSET_ADDR);
    fill_offsets();
    if (OFFSET_WORDS < OFFSET_SPAN)
      check_macro_ends();
    first_word = -1;
    foreach (item.offset_word[k]) begin
      if (item.offset_word[k] == 0) begin
        first_word = k;
        continue;
      end
      if (shadow[ADDR_OFFSET_ADDR] != item.offset_word[k])
        write_reg(ADDR_OFFSET_ADDR, item.offset_word[k]);
      write_reg(ADDR_OFFSET_LO, item.offset_lo[k]);
      write_reg(ADDR_OFFSET_HI, item.offset_hi[k]);
    end
    if (first_word >= 0) begin
      if (shadow[ADDR_OFFSET_ADDR] != 0)
        write_reg(ADDR_OFFSET_ADDR, 0);
      else
        check_reg(ADDR_OFFSET_ADDR);
      write_reg(ADDR_OFFSET_LO, item.offset_lo[first_word]);
      write_reg(ADDR_OFFSET_HI, item.offset_hi[first_word]);
    end
    check_reg(ADDR_OFFSET_ADDR);

    // Read-back of every single word and of some filled ones
    foreach (item.offset_word[k]) begin
      write_reg(ADDR_OFFSET_ADDR, item.offset_word[k]);
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
    for (int i = 0; i < 8; i++) begin
      write_reg(ADDR_OFFSET_ADDR, $urandom_range(OFFSET_WORDS - 1));
      check_reg(ADDR_OFFSET_HI);
      check_reg(ADDR_OFFSET_LO);
    end
    check_reg(ADDR_OFFSET_ADDR);
    if (OFFSET_WORDS < OFFSET_SPAN)
      check_beyond_words(item);

    // Refused while the profile runs
    host.ready_mode    = host.READY_RANDOM;
    host.ready_percent = 90;
    start_profile(item);
    wait_shots(1);
    write_reg(ADDR_OFFSET_LO, 32'hDEAD_0001, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    check_status(PHASE_ACQUIRE, "after a refused OFFSET_LO write");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    read_reg(ADDR_OFFSET_LO, value, RING_REFUSED);
    read_reg(ADDR_OFFSET_HI, value, RING_REFUSED);
    check_status(PHASE_ACQUIRE, "after refused offset reads");
    write_reg(ADDR_CONTROL, CONTROL_FILL, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    check_status(PHASE_ACQUIRE, "after a refused FILL");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    write_reg(ADDR_OFFSET_ADDR, 32'd5);
    wait_words(scaled(2000));
    write_reg(ADDR_OFFSET_HI, 32'hDEAD_0002, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    check_status(PHASE_DECODE, "after a refused OFFSET_HI write");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    check_reg(ADDR_OFFSET_ADDR);
    finish_profile("offsets");

    // Nothing changed: the words, and the holding register behind OFFSET_LO
    for (int k = 0; k < item.offset_word.size(); k += 7) begin
      write_reg(ADDR_OFFSET_ADDR, item.offset_word[k]);
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
    word = 12'($urandom_range(OFFSET_WORDS - 1));
    write_reg(ADDR_OFFSET_ADDR, 32'(word));
    write_reg(ADDR_OFFSET_HI, 32'h1234_5678);
    write_reg(ADDR_OFFSET_ADDR, 32'(word));
    check_reg(ADDR_OFFSET_LO);
    check_reg(ADDR_OFFSET_HI);
  endtask

  // Banks that hold the sums of an aborted acquisition must not leak into
  // the next one.
  task automatic run_first_shot();
    dtsp_case item = load_case("first_shot");
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;
    program_case(item);
    start_profile(item, 0);
    wait_shots(3);
    repeat (item.trig_delay + BINS / 2)
      @(posedge clk_core);
    check_status(PHASE_ACQUIRE, "during the aborted acquisition");
    pulse_resets(core_reset_min(), 0, 0);
    ring.idle(10);
    check_all_registers();
    check_status(PHASE_IDLE, "after the core reset");
    program_case(item);
    start_profile(item);
    finish_profile("first_shot");
  endtask

  localparam int LONG_PERIOD = 32'h8_0001;

  // A period below the floor at the largest TD, one just above the floor, and
  // one above 2^19 cycles.
  task automatic run_period();
    dtsp_case item = load_case("period");
    int       floor_value;
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;

    // The case must clamp, or a sequencer without the floor would pass it
    floor_value = period_floor(item.trig_delay, item.length);
    if (!floor_used(item.shot_period, item.trig_delay, item.length))
      fail($sformatf("period: the case's SHOT_PERIOD %0d lies above the floor %0d at TD %0d",
                     item.shot_period, floor_value, item.trig_delay));
    program_case(item, item.shot_groups == 1 ? 0 : item.shot_groups);
    check_reg(ADDR_SHOT_GROUPS);
    start_profile(item);
    wait_shots(4);
    finish_profile("period");
    if (shots.triggers_checked < 4)
      fail("period: trigger spacing was not measured");
    $display("SUMMARY period case: TD %0d, SHOT_PERIOD %0d, floor %0d, %0d triggers at %0d cycles",
             item.trig_delay, item.shot_period, floor_value, shots.triggers_checked, shots.period);

    floor_value = period_floor(0, code_length);
    write_reg(ADDR_TRIG_DELAY, 0);
    write_reg(ADDR_SHOT_PERIOD, floor_value + 1);
    write_reg(ADDR_SHOT_GROUPS, 1);
    start_profile(item, 0);
    wait_shots(3);
    repeat (100)
      @(posedge clk_core);
    pulse_resets(core_reset_min(), 0, 0);
    if (shots.triggers_checked < 7)
      fail("period: spacing above the floor was not measured");

    // A period just above 2^19 cycles carries into the top bit of the shot
    // counter. Two triggers are enough to measure it.
    ring.idle(6);
    write_reg(ADDR_SHOT_PERIOD, LONG_PERIOD);
    write_reg(ADDR_SHOT_GROUPS, 1);
    start_profile(null, 0);
    wait_shots(2);
    repeat (100)
      @(posedge clk_core);
    pulse_resets(core_reset_min(), 0, 0);
    if (shots.triggers_checked < 9)
      fail("period: the long period was not measured");
  endtask

  // Backpressure: every other cycle, random stretches, a long stop, and a
  // stop that holds the last words back.
  task automatic run_stall();
    dtsp_case    item = load_case("workload");
    int          waiting;
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;
    program_case(item);
    host.ready_mode = host.READY_TOGGLE;
    start_profile(item);
    wait_words(scaled(3000));
    check_status(PHASE_DECODE, "while host_ready toggles");
    host.ready_mode       = host.READY_STRETCH;
    host.stretch_low_max  = 60;
    host.stretch_high_max = 40;
    wait_words(scaled(6000));
    host.hold_after = host.index;
    waiting         = host.wait_cycles;
    ring.idle(400);
    check_status(PHASE_DECODE, "while host_ready is held low");
    if (host.index != host.hold_after + 1)
      fail("words passed while host_ready was low");
    if (host.wait_cycles - waiting < 700)
      fail($sformatf("a word was offered in only %0d of about 800 cycles with host_ready low",
                     host.wait_cycles - waiting));
    host.hold_after = -1;
    wait_words(WORDS - 11);
    host.hold_after = WORDS - 11;
    ring.idle(150);
    sticky[STATUS_DONE] = 1'b1;
    check_status(PHASE_IDLE, "with the last words waiting in the FIFO");
    host.hold_after = -1;
    finish_profile("stall");
  endtask

  // Settings written during a profile apply from the next one.
  task automatic run_settings();
    dtsp_case first  = load_case("settings_a");
    dtsp_case second = load_case("settings_b");
    bring_up(1000.0, 1000.0, 1000.0);
    if (!first.loaded || !second.loaded)
      return;
    program_case(first);
    host.ready_mode    = host.READY_RANDOM;
    host.ready_percent = 95;
    start_profile(first);
    wait_shots(2);
    write_reg(ADDR_SHOT_PERIOD, second.shot_period);
    write_reg(ADDR_TRIG_DELAY, second.trig_delay);
    write_reg(ADDR_SHOT_GROUPS, second.shot_groups);
    write_reg(ADDR_DARK_AS, second.dark_as);
    check_settings();
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    check_status(PHASE_ACQUIRE, "after START during acquisition");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_START_IGNORED);
    wait_words(scaled(1000));
    write_reg(ADDR_DARK_ST, second.dark_st);
    write_reg(ADDR_ATTEN, 32'(second.atten));
    write_reg(ADDR_GAMMA, second.gamma);
    check_settings();
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    check_status(PHASE_DECODE, "after START during decode");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_START_IGNORED);

    for (int k = 0; k < second.offset_word.size(); k++)
      if (second.offset_word[k] != first.offset_word[k] || second.offset_lo[k] != first.offset_lo[k]
          || second.offset_hi[k] != first.offset_hi[k] || second.fill_lo != first.fill_lo
          || second.fill_hi != first.fill_hi)
        fail("settings_b needs offsets of its own");

    // The last words of the first profile wait in the FIFO while the next
    // START is taken and its acquisition runs.
    host.hold_after = WORDS - 11;
    wait_words(WORDS - 10);
    ring.idle(150);
    sticky[STATUS_DONE] = 1'b1;
    check_status(PHASE_IDLE, "with the last words of settings_a waiting");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_DONE);
    start_profile(second);
    check_status(PHASE_ACQUIRE, "with words of the previous profile waiting");
    wait_shots(2);
    if (host.index != WORDS - 10 || host.profiles_done != 0)
      fail("words passed while host_ready was low");
    host.hold_after = -1;
    finish_profile("settings_a", 0);
    finish_profile("settings_b");
  endtask

  // ===========================================================================
  // Ring run
  // ===========================================================================

  task automatic check_forwarding();
    packet_t request;
    logic [7:0] hops [4] = '{8'd1, 8'd2, 8'h80, 8'hFF};
    foreach (hops[i]) begin
      request     = ring.make_request(1'($urandom), 16'($urandom), $urandom);
      request.hop = hops[i];
      ring.forward(request);
    end
    for (int code = 1; code <= 3; code++) begin
      request        = ring.make_request(1'($urandom), 16'($urandom_range(13)), $urandom);
      request.status = 2'(code);
      request.hop    = (code == 2) ? 8'h00 : 8'(code * 37);
      ring.forward(request);
    end
  endtask

  // Every request goes out with exactly eight idle cycles between packets.
  task automatic check_burst();
    packet_t requests [$];
    packet_t responses [$];
    packet_t request;
    logic [31:0] gamma = $urandom;
    requests.push_back(ring.make_request(1'b0, ADDR_ID, 32'h0));
    requests.push_back(ring.make_request(1'b1, ADDR_GAMMA, gamma));
    request     = ring.make_request(1'b0, ADDR_GAMMA, 32'h0);
    request.hop = 8'd3;
    requests.push_back(request);
    requests.push_back(ring.make_request(1'b0, ADDR_GAMMA, 32'h0));
    request        = ring.make_request(1'b1, ADDR_SHOT_PERIOD, 32'h0);
    request.status = RING_DONE;
    requests.push_back(request);
    requests.push_back(ring.make_request(1'b0, 16'h00EE, 32'h0));
    ring.burst(requests, 8, responses);
    if (responses.size() != requests.size())
      return;
    foreach (responses[i])
      if (requests[i].hop == 0 && requests[i].status == RING_REQUEST)
        ring.check_executed(requests[i], responses[i]);
      else if (responses[i] !== ring.forwarded(requests[i]))
        fail($sformatf("burst packet %0d passed as %h", i, responses[i]));
    if (responses[0].status != RING_DONE || responses[0].data != ID_VALUE)
      fail($sformatf("burst read of ID answered %h", responses[0]));
    if (responses[1].status != RING_DONE)
      fail("burst write of GAMMA not done");
    else
      note_write(ADDR_GAMMA, gamma);
    if (responses[3].status != RING_DONE || responses[3].data != gamma)
      fail($sformatf("burst read of GAMMA answered %h, expected %h", responses[3], gamma));
    if (responses[5].status != RING_REFUSED)
      fail("burst read of an unmapped address not refused");
  endtask

  // Packets cut by a gap, or short, are dropped whole.
  task automatic check_partial_packets();
    packet_t request;
    packet_t response;
    bit      responded;
    request = ring.make_request(1'b1, ADDR_GAMMA, ~shadow[ADDR_GAMMA]);
    ring.send(request, 8, 8, 3);
    ring.await_response(ring.RESPONSE_FORBIDDEN, responded, response);
    ring.send(request, 8, 5);
    ring.await_response(ring.RESPONSE_FORBIDDEN, responded, response);
    ring.send(request, 8, 1);
    ring.await_response(ring.RESPONSE_FORBIDDEN, responded, response);
    check_reg(ADDR_GAMMA);
  endtask

  // The address steps from the table's last word to the first word beyond
  // it. There every offset access is refused, a write sets OFFSET_REFUSED
  // and changes neither the address nor a holding register.
  task automatic check_table_end();
    logic [31:0] value;
    logic [31:0] stored_lo = $urandom;
    write_reg(ADDR_OFFSET_ADDR, OFFSET_WORDS - 1);
    write_reg(ADDR_OFFSET_LO, stored_lo);
    write_reg(ADDR_OFFSET_HI, $urandom);
    check_reg(ADDR_OFFSET_ADDR);
    check_reg(ADDR_OFFSET_LO);
    read_reg(ADDR_OFFSET_HI, value, RING_REFUSED);
    check_status(PHASE_IDLE, "after offset reads beyond the table");
    write_reg(ADDR_OFFSET_LO, ~stored_lo);
    check_status(PHASE_IDLE, "after an OFFSET_LO write beyond the table");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    write_reg(ADDR_OFFSET_HI, $urandom);
    check_reg(ADDR_OFFSET_ADDR);
    check_status(PHASE_IDLE, "after an OFFSET_HI write beyond the table");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);

    // The holding register still has the value before the refused write.
    write_reg(ADDR_OFFSET_ADDR, OFFSET_WORDS - 2);
    write_reg(ADDR_OFFSET_HI, $urandom);
    write_reg(ADDR_OFFSET_ADDR, OFFSET_WORDS - 2);
    check_reg(ADDR_OFFSET_LO);
    check_reg(ADDR_OFFSET_HI);
    write_reg(ADDR_OFFSET_ADDR, OFFSET_WORDS - 1);
    check_reg(ADDR_OFFSET_LO);
    check_reg(ADDR_OFFSET_HI);
    write_reg(ADDR_OFFSET_ADDR, OFFSET_WORDS);
    check_reg(ADDR_OFFSET_HI);
    check_status(PHASE_IDLE, "after the table end");
  endtask

  task automatic run_ring();
    logic [31:0] patterns [4];
    logic [15:0] unmapped [10] = '{16'h000E, 16'h000F, 16'h0010, 16'h0014, 16'h0080, 16'h0104,
                                   16'h1004, 16'h4003, 16'h8000, 16'hFFFF};
    logic [31:0] value;
    bring_up(core_reset_min(), host_reset_min(), ring_reset_min());

    // Reset values
    check_all_registers();
    check_status(PHASE_IDLE, "after reset");

    // Read-write registers
    patterns = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, $urandom};
    foreach (patterns[p]) begin
      for (int addr = ADDR_SHOT_PERIOD; addr <= ADDR_OFFSET_ADDR; addr++)
        write_reg(16'(addr), patterns[p] ^ 32'(addr));
      check_all_registers();
    end

    // Read-only, write-only and unmapped
    write_reg(ADDR_ID, $urandom, RING_REFUSED);
    write_reg(ADDR_CONFIG, $urandom, RING_REFUSED);
    write_reg(ADDR_CONTROL, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value, RING_REFUSED);
      write_reg(unmapped[i], $urandom, RING_REFUSED);
    end
    check_all_registers();
    check_status(PHASE_IDLE, "after refused writes");

    check_forwarding();
    check_partial_packets();
    check_burst();
    check_all_registers();

    // Address wrap after word 4095, which lies beyond the derivative's table
    write_reg(ADDR_OFFSET_ADDR, 32'd4095);
    write_reg(ADDR_OFFSET_LO, $urandom);
    write_reg(ADDR_OFFSET_HI, $urandom);
    check_reg(ADDR_OFFSET_ADDR);
    write_reg(ADDR_OFFSET_ADDR, 32'd4095);
    check_reg(ADDR_OFFSET_LO);
    check_reg(ADDR_OFFSET_HI);
    if (OFFSET_WORDS < OFFSET_SPAN)
      check_table_end();

    // START and FILL together start nothing.
    write_reg(ADDR_CONTROL, CONTROL_START | CONTROL_FILL, RING_REFUSED);
    check_status(PHASE_IDLE, "after START and FILL together");

    // What FILLING refuses
    write_reg(ADDR_OFFSET_LO, $urandom);
    write_reg(ADDR_OFFSET_HI, $urandom);
    write_reg(ADDR_CONTROL, CONTROL_FILL);
    note_fill();
    check_status(PHASE_FILL, "right after FILL");
    write_reg(ADDR_OFFSET_LO, $urandom, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    read_reg(ADDR_OFFSET_HI, value, RING_REFUSED);
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    check_status(PHASE_FILL, "after a refused offset write and START during FILL");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    write_reg(ADDR_CONTROL, CONTROL_FILL, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    check_status(PHASE_FILL, "after FILL during FILL");
    do
      read_reg(ADDR_STATUS, value);
    while (value[STATUS_FILLING]);
    write_reg(ADDR_STATUS, 32'h1 << STATUS_START_IGNORED);
    check_status(PHASE_IDLE, "after clearing START_IGNORED");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    check_status(PHASE_IDLE, "after clearing OFFSET_REFUSED");
    for (int i = 0; i < 6; i++) begin
      write_reg(ADDR_OFFSET_ADDR, $urandom_range(OFFSET_WORDS - 1));
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end

    // What BUSY refuses
    write_reg(ADDR_SHOT_PERIOD, 32'h0);
    write_reg(ADDR_TRIG_DELAY, 32'd7);
    write_reg(ADDR_SHOT_GROUPS, 32'h0);
    start_profile(null, 0);
    check_status(PHASE_ACQUIRE, "after START");
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    write_reg(ADDR_OFFSET_HI, $urandom, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    read_reg(ADDR_OFFSET_LO, value, RING_REFUSED);
    write_reg(ADDR_CONTROL, CONTROL_FILL, RING_REFUSED);
    write_reg(ADDR_OFFSET_ADDR, $urandom);
    write_reg(ADDR_SHOT_PERIOD, $urandom);
    write_reg(ADDR_CONTROL, 32'h0);
    check_settings();
    check_status(PHASE_ACQUIRE, "after refused accesses");
    wait_shots(2);
    write_reg(ADDR_STATUS, 32'h1 << STATUS_OFFSET_REFUSED);
    check_status(PHASE_ACQUIRE, "after clearing OFFSET_REFUSED");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_START_IGNORED);
    check_status(PHASE_ACQUIRE, "after clearing START_IGNORED");

    // A core reset ends the profile, and the core cannot serve the ring.
    // A START written during the reset starts nothing.
    fork
      pulse_resets(3 * core_reset_min(), 0, 0);
      begin
        ring.idle(3);
        read_reg(ADDR_ID, value, RING_REFUSED);
        write_reg(ADDR_CONTROL, CONTROL_START, RING_REFUSED);
        check_forwarding();
      end
    join
    ring.idle(6);
    check_all_registers();
    check_status(PHASE_IDLE, "after the core reset");

    core_release_sweep();

    // A ring reset keeps the register file, a host reset changes nothing
    write_reg(ADDR_GAMMA, $urandom);
    write_reg(ADDR_SHOT_GROUPS, $urandom);
    pulse_resets(0, 0, ring_reset_min());
    ring.idle(6);
    check_all_registers();
    pulse_resets(0, host_reset_min(), 0);
    check_all_registers();
    check_status(PHASE_IDLE, "after a host reset while idle");
  endtask

  // A GAMMA write whose last byte arrives at the edge before the release of
  // a core reset, or at one of the four edges after it, with the release
  // placed at five points of the clk_ring cycle. The status byte must tell
  // whether the write took effect, so a write answered refused leaves GAMMA
  // at its reset value.
  int release_refused = 0;
  int release_done    = 0;

  task automatic core_release_step(int edge_after, real phase);
    packet_t     request;
    packet_t     response;
    bit          responded;
    logic [31:0] data = $urandom | 32'h1;
    logic [31:0] value;
    longint      assert_cycle;

    ring.idle(12);
    @(posedge clk_ring);
    #(phase);
    assert_cycle = ring_cycle;
    request      = ring.make_request(1'b1, ADDR_GAMMA, data);
    fork
      pulse_resets(core_reset_min(), 0, 0);
      begin
        ring.send_at(request, assert_cycle + 8 + edge_after);
        ring.await_response(ring.RESPONSE_REQUIRED, responded, response);
      end
    join
    if (responded) begin
      ring.check_executed(request, response);
      check_outcome(response.status, $sformatf("last byte at release edge %0d", edge_after));
      if (response.status == RING_DONE) begin
        note_write(ADDR_GAMMA, data);
        if (edge_after > 0 && edge_after < 4)
          release_done++;
      end else if (edge_after > 0 && edge_after < 4) begin
        release_refused++;
      end
    end
    ring.idle(4);
    read_reg(ADDR_GAMMA, value);
    if (value !== shadow[ADDR_GAMMA])
      fail($sformatf("GAMMA %h after a write answered %b with its last byte at release edge %0d, expected %h",
                     value, response.status, edge_after, shadow[ADDR_GAMMA]));
  endtask

  task automatic core_release_sweep();
    for (int point = 0; point < 5; point++)
      for (int edge_after = 0; edge_after <= 4; edge_after++)
        core_release_step(edge_after, ring_period * (0.05 + 0.2 * point) + 0.013);
    require(release_refused > 0 && release_done > 0,
            "both answers to a write at the release of a core reset");
  endtask

  // ===========================================================================
  // Host resets at a profile's last word
  // ===========================================================================

  // The host holds the last words of a profile and then takes them one per
  // cycle, so the last word is loaded at the edge before its take edge H with
  // host_ready high at both. H is chosen from the edge times seen, so that
  // the next clk_core edge comes less than 3.5 ns after it. The take and a
  // reset that follows it closely then reach the same clk_core edge.
  localparam int  LAST_HELD     = 4;
  localparam int  LAST_SEARCH   = 2000;
  localparam real LAST_LEAD_MAX = 3.5;
  localparam int  LAST_SETTLE   = 450;

  int  last_take_cases    = 0;
  int  last_take_early    = 0;
  real last_take_lead_min = 1.0e9;
  real last_take_lead_max = 0.0;
  int  last_wait_cases    = 0;

  function automatic real distance(real first, real second);
    return (first > second) ? first - second : second - first;
  endfunction

  // Release edge, in clk_host cycles from now, whose take edge is followed
  // by a clk_core edge nearest the target lead
  function automatic int last_release_edge(real target_lead, output real lead);
    real first_take = host_rise_ns + (LAST_HELD + 1) * host_period_seen;
    real candidate;
    int  best = -1;
    lead = 0.0;
    for (int edge_count = 0; edge_count < LAST_SEARCH; edge_count++) begin
      candidate = core_edge_lead(first_take + edge_count * host_period_seen);
      if (candidate < 0.1 || candidate >= LAST_LEAD_MAX)
        continue;
      if (best < 0 || distance(candidate, target_lead) < distance(lead, target_lead)) begin
        best = edge_count;
        lead = candidate;
      end
      if (distance(lead, target_lead) < 0.02)
        break;
    end
    return best;
  endfunction

  // Every word taken, then rst_host_n falls reset_ns after the take of the
  // last one. No word was discarded, so PROFILE_CUT must stay clear.
  task automatic host_reset_after_last(dtsp_case item, real reset_ns, real target_lead);
    int    done_before = host.profiles_done;
    int    release_edge;
    real   lead;
    real   lead_seen;
    real   take_edge;
    string where;

    start_profile(item);
    host.hold_after = WORDS - LAST_HELD - 1;
    wait_words(WORDS - LAST_HELD);
    wait_not_busy("with the last words held");

    // Release at the chosen edge
    @(posedge clk_host);
    #(5.0);
    release_edge = last_release_edge(target_lead, lead);
    if (release_edge < 0) begin
      fail($sformatf("no clk_host edge with a clk_core edge less than %0.1f ns after it",
                     LAST_LEAD_MAX));
      host.hold_after = -1;
      finish_profile("profile with no take edge", 0);
      return;
    end
    repeat (release_edge)
      @(posedge clk_host);
    #(5.0);
    take_edge       = host_rise_ns + (LAST_HELD + 1) * host_period_seen;
    host.hold_after = -1;

    // Last word loaded at H - 1, taken at H
    repeat (LAST_HELD - 1)
      @(posedge clk_host);
    #(host_period_seen - 1.0);
    if (host_valid !== 1'b1 || host_last !== 1'b0 || host_ready !== 1'b1)
      fail("the word before the last one is not being taken");
    @(posedge clk_host);
    #(host_period_seen - 1.0);
    if (host_valid !== 1'b1 || host_last !== 1'b1 || host_ready !== 1'b1)
      fail("the last word is not being taken");
    @(posedge clk_host);
    if (distance($realtime, take_edge) > 0.001)
      fail($sformatf("last word taken at %0.3f ns, planned at %0.3f ns", $realtime, take_edge));
    if (host.profiles_done != done_before + 1)
      fail("the profile was not complete at the last take");

    fork
      begin
        #(reset_ns);
        pulse_resets(0, host_reset_min(), 0);
      end
      begin
        @(posedge clk_core);
        lead_seen = $realtime - take_edge;
      end
    join
    where = $sformatf("after a host reset %0.1f ns after the last take, next clk_core edge %0.3f ns after it",
                      reset_ns, lead_seen);
    if (distance(lead_seen, lead) > 0.001)
      fail($sformatf("clk_core edge %0.3f ns after the last take, planned %0.3f ns", lead_seen,
                     lead));

    // STATUS once PROFILE_CUT has settled
    repeat (LAST_SETTLE)
      @(posedge clk_core);
    wait_not_busy(where);
    sticky[STATUS_DONE] = 1'b1;
    check_status(PHASE_IDLE, where);
    write_reg(ADDR_STATUS, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PROFILE_CUT));
    check_status(PHASE_IDLE, "after clearing DONE and PROFILE_CUT");

    last_take_cases++;
    if (reset_ns < lead_seen)
      last_take_early++;
    if (lead_seen < last_take_lead_min)
      last_take_lead_min = lead_seen;
    if (lead_seen > last_take_lead_max)
      last_take_lead_max = lead_seen;
  endtask

  // host_ready is low from the edge that loads the last word, and
  // rst_host_n falls while it waits. The word is discarded, so the profile
  // is cut and PROFILE_CUT must be set.
  task automatic host_reset_last_waiting(dtsp_case item, int cycles);
    int     cut_before = host.profiles_cut;
    longint limit;
    string  where      = $sformatf("after a host reset while the last word waits (cycle %0d)",
                                   cycles);

    start_profile(item);
    host.hold_after = WORDS - 2;
    wait_words(WORDS - 2);
    limit = core_cycle + profile_budget();
    do begin
      @(posedge clk_host);
      #(1.0);
    end while (!(host.index == WORDS - 1 && host_valid === 1'b1 && host_last === 1'b1)
               && core_cycle < limit);
    if (host.index != WORDS - 1 || host_valid !== 1'b1 || host_last !== 1'b1) begin
      fail("the last word was never offered");
      host.hold_after = -1;
      return;
    end

    // Reset while the word waits
    repeat (cycles)
      @(posedge clk_host);
    #(7.0);
    if (host.index != WORDS - 1 || host_valid !== 1'b1)
      fail($sformatf("the last word was not held through cycle %0d", cycles));
    pulse_resets(0, host_reset_min(), 0);
    host.hold_after = -1;
    if (host.profiles_cut != cut_before + 1)
      fail("the host reset did not find the last word due");

    // STATUS once PROFILE_CUT has settled
    repeat (LAST_SETTLE)
      @(posedge clk_core);
    wait_not_busy(where);
    sticky[STATUS_DONE]        = 1'b1;
    sticky[STATUS_PROFILE_CUT] = 1'b1;
    check_status(PHASE_IDLE, where);
    write_reg(ADDR_STATUS, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PROFILE_CUT));
    check_status(PHASE_IDLE, "after clearing DONE and PROFILE_CUT");
    last_wait_cases++;
  endtask

  // ===========================================================================
  // Reset runs
  // ===========================================================================

  // Around a core reset an access is refused if its last byte is registered
  // while rst_core_n is low, and executed from the 4th clk_ring edge after
  // the release. Elsewhere either answer can occur.
  typedef enum { OUTCOME_EITHER, OUTCOME_REFUSED, OUTCOME_DONE } outcome_t;

  function automatic outcome_t core_reset_outcome(longint last_cycle);
    if (last_cycle >= core_assert_ring && last_cycle + 1 <= core_release_ring)
      return OUTCOME_REFUSED;
    if (last_cycle >= core_release_ring + 3)
      return OUTCOME_DONE;
    return OUTCOME_EITHER;
  endfunction

  function automatic void check_outcome(logic [1:0] status, string where);
    outcome_t outcome = core_reset_outcome(ring.request_cycle);
    if (outcome == OUTCOME_REFUSED && status != RING_REFUSED)
      fail($sformatf("%s: access during the core reset answered %b", where, status));
    if (outcome == OUTCOME_DONE && status != RING_DONE)
      fail($sformatf("%s: access %0d ring cycles after the core reset answered %b", where,
                     ring.request_cycle - core_release_ring, status));
  endfunction

  // The access in the first ring cycle after a core reset, and the register
  // file agreeing with its answer
  task automatic access_after_core_reset();
    bit          responded;
    logic [1:0]  status;
    logic [31:0] value;
    logic [31:0] data = $urandom;
    ring.access(1'b1, ADDR_GAMMA, data, responded, status, value, ring.RESPONSE_REQUIRED, 0);
    if (responded) begin
      check_outcome(status, "first access after a core reset");
      if (status == RING_DONE)
        note_write(ADDR_GAMMA, data);
    end
    check_reg(ADDR_GAMMA);
  endtask

  // A ring reset cuts a packet in its fourth byte, and the rest of it comes
  // during the reset. The packet is lost, and the node takes a packet whose
  // first byte comes at the 6th clk_ring edge after the release.
  task automatic ring_reset_in_packet();
    packet_t request;
    packet_t response;
    bit      responded;
    request = ring.make_request(1'b1, ADDR_GAMMA, ~shadow[ADDR_GAMMA]);
    fork
      ring.send(request);
      begin
        wait (ring_in_valid === 1'b1);
        #(3 * ring_period + 13.0);
        pulse_resets(0, 0, ring_reset_min());
      end
    join
    ring.expect_quiet("after a ring reset");
    request = ring.make_request(1'b0, ADDR_GAMMA, 32'h0);
    ring.send_at(request, ring_release_cycle + RING_FIRST_TAKEN);
    ring.await_response(ring.RESPONSE_REQUIRED, responded, response);
    if (responded) begin
      ring.check_executed(request, response);
      if (response.status != RING_DONE || response.data != shadow[ADDR_GAMMA])
        fail($sformatf("first read after the ring reset answered %h, GAMMA is %h", response,
                       shadow[ADDR_GAMMA]));
    end
  endtask

  // A ring reset while the node returns a packet
  task automatic ring_reset_in_response();
    bit          responded;
    logic [1:0]  status;
    logic [31:0] value;
    fork
      ring.access(1'b0, ADDR_SHOT_PERIOD, 32'h0, responded, status, value,
                  ring.RESPONSE_OPTIONAL);
      begin
        wait (ring_out_valid === 1'b1);
        #(2 * ring_period + 11.0);
        pulse_resets(0, 0, ring_reset_min());
      end
    join
    if (responded)
      fail("a packet cut by a ring reset came back whole");
    ring.idle(6);
    check_settings();
  endtask

  // Host reset while words flow: the rest of the profile is discarded.
  task automatic host_reset_in_stream();
    @(posedge clk_host);
    #(7.0);
    pulse_resets(0, host_reset_min(), 0);
    wait_not_busy("after a host reset");
    sticky[STATUS_DONE]        = 1'b1;
    sticky[STATUS_PROFILE_CUT] = 1'b1;
    check_status(PHASE_IDLE, "after a profile cut by a host reset");
    write_reg(ADDR_STATUS, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PROFILE_CUT));
    check_status(PHASE_IDLE, "after clearing DONE and PROFILE_CUT");
  endtask

  // Core reset while words flow, with an access that the core cannot serve.
  task automatic core_reset_in_stream(dtsp_case item);
    logic [31:0] value;
    @(posedge clk_host);
    #(5.0);
    fork
      pulse_resets(core_reset_min(), 0, 0);
      begin
        ring.idle(3);
        read_reg(ADDR_SHOT_PERIOD, value, RING_REFUSED);
      end
    join
    access_after_core_reset();
    check_all_registers();
    check_status(PHASE_IDLE, "after a core reset in decode");
    program_case(item);
  endtask

  task automatic run_resets();
    dtsp_case item = load_case("first_shot");
    bring_up(core_reset_min(), host_reset_min(), ring_reset_min());
    if (!item.loaded)
      return;
    program_case(item);

    // Ring reset in acquisition, host reset in decode
    start_profile(item);
    wait_shots(2);
    ring_reset_in_packet();
    check_settings();
    check_status(PHASE_ACQUIRE, "after a ring reset");
    wait_words(scaled(1500));
    host_reset_in_stream();

    // Host resets shortly after the last word was taken
    host_reset_after_last(item, 0.3, 0.6);
    host_reset_after_last(item, 1.5, 2.0);
    host_reset_after_last(item, 0.3, 3.4);
    host_reset_after_last(item, 3.0, 3.4);
    $display("SUMMARY host reset after the last take: %0d cases, %0d before the next clk_core edge, which came %0.3f to %0.3f ns after the take",
             last_take_cases, last_take_early, last_take_lead_min, last_take_lead_max);

    // Whole profile after the host reset, started while rst_host_n is low,
    // with a ring reset in decode
    fork
      pulse_resets(0, 3000.0, 0);
      begin
        #(100.0);
        start_profile(item);
        if (rst_host_n)
          fail("START was not written during the host reset");
      end
    join
    wait_words(scaled(2500));
    ring_reset_in_response();
    check_status(PHASE_DECODE, "after a ring reset in decode");
    finish_profile("profile after the host reset");

    // Core reset in decode, then a whole profile with a host reset during
    // its acquisition, which must leave it whole
    start_profile(item);
    wait_words(scaled(3500));
    core_reset_in_stream(item);
    start_profile(item);
    wait_shots(2);
    pulse_resets(0, host_reset_min(), 0);
    check_status(PHASE_ACQUIRE, "after a host reset in acquisition");
    finish_profile("profile after the core reset");

    require(host.profiles_done == 6 && host.profiles_cut == 1, "the reset cases");
    require(last_take_cases == 4 && last_take_early > 0, "host resets after the last take");
    require(last_take_lead_max < LAST_LEAD_MAX, "a clk_core edge soon after the last take");
  endtask

  // One reset kind asserted at a chosen moment of a ring register access,
  // then an access as soon as the node may take one.
  typedef enum { KIND_CORE, KIND_HOST, KIND_RING, KIND_ALL } reset_kind_t;

  task automatic pulse_kind(reset_kind_t kind);
    case (kind)
      KIND_CORE: pulse_resets(core_reset_min(), 0, 0);
      KIND_HOST: pulse_resets(0, host_reset_min(), 0);
      KIND_RING: pulse_resets(0, 0, ring_reset_min());
      default:   pulse_resets(core_reset_min(), host_reset_min(), ring_reset_min());
    endcase
  endtask

  task automatic ring_step(reset_kind_t kind, int step, real step_ns);
    packet_t     request;
    packet_t     response;
    bit          responded;
    bit          write    = (step % 2 == 0);
    bit          ring_hit = (kind == KIND_RING || kind == KIND_ALL);
    bit          core_hit = (kind == KIND_CORE || kind == KIND_ALL);
    logic [31:0] held     = shadow[ADDR_GAMMA];
    logic [31:0] data     = $urandom;
    logic [31:0] value;
    bit          lost;

    request = ring.make_request(write, ADDR_GAMMA, data);
    fork
      ring.transact(request, ring_hit ? ring.RESPONSE_OPTIONAL : ring.RESPONSE_REQUIRED,
                    responded, response);
      begin
        wait (ring_in_valid === 1'b1);
        #(step * step_ns + 13.0);
        pulse_kind(kind);
      end
    join

    if (responded) begin
      ring.check_executed(request, response);
      if (kind == KIND_CORE)
        check_outcome(response.status, $sformatf("core reset step %0d", step));
      if (kind == KIND_HOST && response.status != RING_DONE)
        fail($sformatf("host reset step %0d: access answered %b", step, response.status));
      if (!write && response.status == RING_DONE && response.data != held)
        fail($sformatf("step %0d: GAMMA read as %h, held %h", step, response.data, held));
    end
    if (!core_hit && write && responded && response.status == RING_DONE)
      note_write(ADDR_GAMMA, data);
    lost = write && !responded;

    // First access the node must or may take
    if (ring_hit) begin
      request = ring.make_request(1'b0, ADDR_GAMMA, 32'h0);
      ring.expect_quiet("after a reset step");
      if (step % 3 != 0) begin
        ring.send_at(request, ring_release_cycle + RING_LAST_DROPPED - step % 3 + 1);
        ring.await_response(ring.RESPONSE_FORBIDDEN, responded, response);
      end else begin
        ring.send_at(request, ring_release_cycle + RING_FIRST_TAKEN);
        ring.await_response(ring.RESPONSE_REQUIRED, responded, response);
        if (responded) begin
          ring.check_executed(request, response);
          if (response.status != RING_DONE)
            fail($sformatf("reset step %0d: first access after the release refused", step));
        end
      end
    end else if (core_hit) begin
      access_after_core_reset();
    end

    // Register file after the step
    read_reg(ADDR_GAMMA, value);
    if (value != shadow[ADDR_GAMMA]) begin
      if (kind == KIND_RING && lost && value == data)
        note_write(ADDR_GAMMA, data);
      else
        fail($sformatf("step %0d: GAMMA %h, expected %h", step, value, shadow[ADDR_GAMMA]));
    end
    if (core_hit)
      check_status(PHASE_IDLE, "after a reset step");
  endtask

  // One reset kind asserted a chosen number of host cycles after a given
  // host word. The next profile must then arrive whole.
  task automatic word_step(dtsp_case item, reset_kind_t kind, int step, int word);
    wait_words(word);
    @(posedge clk_host);
    #(step * host_period + 7.0);
    pulse_kind(kind);
    if (kind == KIND_HOST) begin
      wait_not_busy("after a host reset step");
      sticky[STATUS_DONE]        = 1'b1;
      sticky[STATUS_PROFILE_CUT] = 1'b1;
      check_status(PHASE_IDLE, "after a host reset step");
      write_reg(ADDR_STATUS, STATUS_STICKY);
    end else begin
      ring.idle(6);
      check_all_registers();
      check_status(PHASE_IDLE, "after a reset step in decode");
      program_case(item);
    end
  endtask

  task automatic run_reset_sweep();
    dtsp_case    item = load_case("first_shot");
    int          word_steps;
    int          window;
    logic [31:0] value;

    bring_up(core_reset_min(), host_reset_min(), ring_reset_min());
    if (!item.loaded)
      return;
    if (!$value$plusargs("word_steps=%d", word_steps))
      word_steps = 8;

    // Random state: random settings, a profile of random data, ring traffic
    // and backpressure, then all three resets together.
    write_reg(ADDR_SHOT_PERIOD, $urandom_range(24000));
    write_reg(ADDR_TRIG_DELAY, $urandom_range(1023));
    write_reg(ADDR_SHOT_GROUPS, $urandom_range(3));
    write_reg(ADDR_DARK_AS, $urandom);
    write_reg(ADDR_ATTEN, $urandom);
    write_reg(ADDR_OFFSET_LO, $urandom);
    write_reg(ADDR_OFFSET_HI, $urandom);
    fill_offsets();
    host.ready_mode = host.READY_RANDOM;
    host.ready_percent = 50;
    start_profile(null, 0);
    window = $urandom_range(60000, 200);
    while (window > 0) begin
      read_reg(ADDR_STATUS, value);
      window -= 110;
    end
    pulse_resets(core_reset_min(), host_reset_min(), ring_reset_min());
    ring.idle(6);
    check_all_registers();
    check_status(PHASE_IDLE, "after all resets from a random state");
    host.ready_mode = host.READY_ALWAYS;

    // Each reset through every cycle of a ring access
    write_reg(ADDR_GAMMA, $urandom);
    for (int step = 0; step < 34; step++)
      ring_step(KIND_RING, step, ring_period);
    for (int step = 0; step < 8; step++)
      ring_step(KIND_HOST, step, ring_period);
    for (int step = 0; step < 112; step++)
      ring_step(KIND_CORE, step, core_period);
    for (int step = 0; step < 34; step++)
      ring_step(KIND_ALL, step, ring_period);

    // Host and core resets through the cycles of a host word
    program_case(item);
    for (int step = 0; step < word_steps; step++) begin
      start_profile(item);
      word_step(item, step % 2 == 0 ? KIND_HOST : KIND_CORE, step / 2,
                scaled(700 + 400 * step));
    end
    start_profile(item);
    word_step(item, KIND_ALL, 1, scaled(1200));

    // Host reset while the last word waits
    host_reset_last_waiting(item, 1);
    host_reset_last_waiting(item, 2);
    host_reset_last_waiting(item, 3);
    host_reset_last_waiting(item, 200);
    $display("SUMMARY host reset with the last word waiting: %0d cases, after 1, 2, 3 and 200 cycles",
             last_wait_cases);
    require(last_wait_cases == 4, "host resets with the last word waiting");

    start_profile(item);
    finish_profile("profile after the reset steps");
  endtask

  // ===========================================================================
  // Retention run
  // ===========================================================================

  // Core reset steps, counted in clk_core cycles from the first request byte.
  // The last byte is registered near step 25 and a done answer leaves about
  // 27 cycles later, so the steps cover both with some cycles to spare.
  localparam int CUT_FIRST    = 20;
  localparam int CUT_LAST     = 71;
  localparam int SHIFT_CYCLES = 2700;
  localparam real SHIFT_EXIT  = 50.0;

  typedef enum { CUT_OFFSET_WRITE, CUT_OFFSET_READ, CUT_START } cut_access_t;

  int cut_refused [3] = '{0, 0, 0};
  int cut_done [3]    = '{0, 0, 0};

  // A word that the case leaves at the fill pattern
  function automatic int free_word(dtsp_case item, int taken);
    int word;
    bit used;
    do begin
      word = $urandom_range(OFFSET_WORDS - 1);
      used = (word == taken);
      foreach (item.offset_word[k])
        if (item.offset_word[k] == word)
          used = 1;
    end while (used);
    return word;
  endfunction

  task automatic restore_word(dtsp_case item, int word);
    write_reg(ADDR_OFFSET_ADDR, word);
    write_reg(ADDR_OFFSET_LO, item.fill_lo);
    write_reg(ADDR_OFFSET_HI, item.fill_hi);
  endtask

  task automatic check_offset_words(dtsp_case item);
    foreach (item.offset_word[k]) begin
      write_reg(ADDR_OFFSET_ADDR, item.offset_word[k]);
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
  endtask

  // A core reset a chosen number of clk_core cycles into an OFFSET_HI write,
  // an offset read or a START. The word that a cut write aims at may or may
  // not be stored, so it is left unchecked. A read answered done must carry
  // the stored word, the next write and read of another word must work as
  // usual, and no measurement may follow.
  task automatic cut_step(cut_access_t access, int step, int word, int other_word);
    packet_t     request;
    packet_t     response;
    bit          responded;
    logic [15:0] read_addr = ((step / 2) % 2 == 0) ? ADDR_OFFSET_LO : ADDR_OFFSET_HI;
    logic [63:0] stored    = offset_memory[word];
    logic [31:0] expected  = (read_addr == ADDR_OFFSET_LO) ? stored[31:0] : stored[63:32];
    string       where     = $sformatf("%s cut at step %0d", access.name(), step);

    case (access)
      CUT_OFFSET_WRITE: begin
        write_reg(ADDR_OFFSET_ADDR, word);
        write_reg(ADDR_OFFSET_LO, $urandom);
        request = ring.make_request(1'b1, ADDR_OFFSET_HI, $urandom);
      end
      CUT_OFFSET_READ: begin
        write_reg(ADDR_OFFSET_ADDR, word);
        request = ring.make_request(1'b0, read_addr, 32'h0);
      end
      default: begin
        shots.arm(null, shots.STIMULUS_RANDOM, int'(shadow[ADDR_SHOT_GROUPS]),
                  int'(shadow[ADDR_SHOT_PERIOD]), int'(shadow[ADDR_TRIG_DELAY]));
        request = ring.make_request(1'b1, ADDR_CONTROL, CONTROL_START);
      end
    endcase

    fork
      ring.transact(request, ring.RESPONSE_REQUIRED, responded, response);
      begin
        wait (ring_in_valid === 1'b1);
        #(step * core_period + 13.0);
        pulse_resets(core_reset_min(), 0, 0);
      end
    join

    if (responded) begin
      ring.check_executed(request, response);
      check_outcome(response.status, where);
      if (ring.request_cycle < core_assert_ring) begin
        if (response.status == RING_DONE)
          cut_done[access]++;
        else
          cut_refused[access]++;
      end
      if (access == CUT_OFFSET_READ && response.status == RING_DONE && offset_known[word]
          && response.data !== expected)
        fail($sformatf("%s: read answered %h, word %0d holds %h", where, response.data, word,
                       expected));
    end
    if (access == CUT_OFFSET_WRITE)
      offset_known[word] = 0;

    // Next write and read of another word
    ring.idle(6);
    write_reg(ADDR_OFFSET_ADDR, other_word);
    write_reg(ADDR_OFFSET_LO, $urandom);
    write_reg(ADDR_OFFSET_HI, $urandom);
    write_reg(ADDR_OFFSET_ADDR, other_word);
    check_reg(ADDR_OFFSET_LO);
    check_reg(ADDR_OFFSET_HI);
    check_status(PHASE_IDLE, {"after ", where});
  endtask

  // Shift with random scan_in while the ring asks for an offset write and a
  // FILL. The flops of the RTL do not shift, so these requests are what
  // brings write attempts to the macros during shift. The outputs are not
  // judged until the resets.
  task automatic scan_shift(dtsp_case item);
    int word = item.offset_word[$urandom_range(item.offset_word.size() - 1)];
    shots.checking = 0;
    host.checking  = 0;
    ring.checking  = 0;
    @(posedge clk_core);
    #(2.0);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    fork
      repeat (SHIFT_CYCLES) begin
        @(posedge clk_core);
        #(2.0);
        scan_in = 20'($urandom);
      end
      begin
        ring.send(ring.make_request(1'b1, ADDR_OFFSET_ADDR, word));
        ring.send(ring.make_request(1'b1, ADDR_OFFSET_LO, $urandom));
        ring.send(ring.make_request(1'b1, ADDR_OFFSET_HI, $urandom));
        ring.send(ring.make_request(1'b1, ADDR_CONTROL, CONTROL_FILL));
      end
    join

    // The resets are asserted before the shift ends, so that the shifted
    // state never runs in the functional mode. Each is held for its minimum
    // length after the return to the functional mode.
    fork
      pulse_resets(core_reset_min() + SHIFT_EXIT, host_reset_min() + SHIFT_EXIT,
                   ring_reset_min() + SHIFT_EXIT);
      begin
        #(SHIFT_EXIT);
        scan_en        = 1'b0;
        test_mode      = 1'b0;
        scan_in        = '0;
        shots.checking = 1;
        host.checking  = 1;
        ring.checking  = 1;
      end
    join
    ring.idle(6);
  endtask

  task automatic run_retention();
    dtsp_case item = load_case("offsets");
    int       cut_word;
    int       other_word;
    int       count;
    bring_up(core_reset_min(), host_reset_min(), ring_reset_min());
    if (!item.loaded)
      return;
    program_case(item);
    count      = item.offset_word.size();
    cut_word   = free_word(item, -1);
    other_word = free_word(item, cut_word);

    // Core resets through offset accesses and START, then a whole profile
    for (int step = CUT_FIRST; step <= CUT_LAST; step++)
      cut_step(CUT_OFFSET_WRITE, step, cut_word, other_word);
    for (int step = CUT_FIRST; step <= CUT_LAST; step += 2)
      cut_step(CUT_OFFSET_READ, step, item.offset_word[step % count], other_word);
    for (int step = CUT_FIRST + 1; step <= CUT_LAST; step += 2)
      cut_step(CUT_START, step, cut_word, other_word);
    restore_word(item, cut_word);
    restore_word(item, other_word);
    check_offset_words(item);
    write_settings(item);
    host.ready_mode    = host.READY_RANDOM;
    host.ready_percent = 90;
    start_profile(item);
    finish_profile("profile after the cut accesses");

    // Scan shift, then the tables read back and a whole profile
    scan_shift(item);
    check_all_registers();
    check_status(PHASE_IDLE, "after scan shift and the resets");
    check_offset_words(item);
    for (int i = 0; i < 8; i++) begin
      write_reg(ADDR_OFFSET_ADDR, $urandom_range(OFFSET_WORDS - 1));
      check_reg(ADDR_OFFSET_LO);
      check_reg(ADDR_OFFSET_HI);
    end
    write_settings(item);
    start_profile(item);
    finish_profile("profile after scan shift");

    $display("SUMMARY cut after the last byte, refused and done: write %0d %0d, read %0d %0d",
             cut_refused[CUT_OFFSET_WRITE], cut_done[CUT_OFFSET_WRITE],
             cut_refused[CUT_OFFSET_READ], cut_done[CUT_OFFSET_READ]);
    $display("SUMMARY cut after the last byte, refused and done: START %0d %0d",
             cut_refused[CUT_START], cut_done[CUT_START]);
    require(cut_refused[CUT_OFFSET_WRITE] > 0 && cut_done[CUT_OFFSET_WRITE] > 0,
            "both answers to a cut offset write");
    require(cut_refused[CUT_OFFSET_READ] > 0 && cut_done[CUT_OFFSET_READ] > 0,
            "both answers to a cut offset read");
    require(cut_refused[CUT_START] > 0 && cut_done[CUT_START] > 0,
            "both answers to a cut START");
  endtask

  // ===========================================================================
  // Headroom run
  // ===========================================================================

  // Peaks of M times each slice's code go into its banks after its first
  // shot. The two correlations of a channel then add to 2 L M at the peak bin
  // and cancel elsewhere (Golay pair), so only the peak bins leave the case's
  // expected words. 2 L M is 2^38 - 2^22 + 2^20, around which log2fix does not
  // move for a case sum below 2^20, so peaks in both channels give R = 0.
  localparam int PEAK_SIZE = 32'h7FFF_A000;
  localparam int PEAKS     = 6;

  typedef struct {
    int bin;
    int anti_stokes;
    int stokes;
  } peak_t;

  function automatic peak_t peak(int index);
    peak_t result;
    case (index)
      0:       result = '{4, 1, 1};
      1:       result = '{scaled(8000), -1, -1};
      2:       result = '{scaled(12000), 1, -1};
      3:       result = '{scaled(12000) + 100, -1, 1};
      4:       result = '{scaled(14000), 1, 0};
      default: result = '{BINS - code_length, 1, 1};
    endcase
    return result;
  endfunction

  function automatic logic [15:0] peak_temperature(dtsp_case item, peak_t where);
    logic [63:0] word   = offset_memory[where.bin / 4];
    longint      offset = longint'($signed(word[16 * (where.bin % 4) +: 16])) <<< 4;
    longint      atten  = (longint'($signed(item.atten)) * where.bin) >>> 8;
    longint      divisor = offset + atten;
    if (where.anti_stokes <= 0 || where.stokes <= 0)
      return 16'hFFFF;
    if (divisor <= 0 || longint'(item.gamma) >= 64'hFFFF * divisor
        || where.bin > BINS - code_length)
      return 16'hFFFF;
    return 16'(longint'(item.gamma) / divisor);
  endfunction

  // Adds the peaks to the banks of the slices of one code.
  task automatic add_peaks(int code);
    bit          code_a [MAX_LENGTH];
    bit          code_b [MAX_LENGTH];
    peak_t       where;
    int          sign;
    int          bin;
    int          word;
    logic [63:0] stored;
    logic [31:0] half;
    golay_codes(code_length, code_a, code_b);
    for (int slice = code; slice < 4; slice += 2)
      for (int index = 0; index < PEAKS; index++) begin
        where = peak(index);
        sign  = (slice < 2) ? where.anti_stokes : where.stokes;
        for (int k = 0; k < code_length && sign != 0; k++) begin
          bin    = where.bin + k;
          word   = bin / 2;
          bank_access(slice, word % 4, word / 4, 1'b0, stored);
          half   = stored[32 * (bin % 2) +: 32];
          if (((code == 0) ? code_a[k] : code_b[k]) ^ (sign < 0))
            half = half + PEAK_SIZE;
          else
            half = half - PEAK_SIZE;
          stored[32 * (bin % 2) +: 32] = half;
          bank_access(slice, word % 4, word / 4, 1'b1, stored);
        end
      end
  endtask

  task automatic run_headroom();
    dtsp_case item = new("first_shot");
    string    folder;
    peak_t    where;
    int       word;
    bring_up(1000.0, 1000.0, 1000.0);
    if (!banks_visible()) begin
      fail("the headroom run needs the bank probe of tb/dtsp_tb_probe.sv");
      return;
    end
    if (!$value$plusargs("cases=%s", folder))
      folder = CASE_FOLDER;
    if (!item.load(folder))
      return;
    if (item.shot_groups != 1)
      fail("the headroom run needs a case of one group");
    program_case(item);
    for (int index = 0; index < PEAKS; index++) begin
      where = peak(index);
      word  = where.bin / 2;
      item.expected[word][16 * (where.bin % 2) +: 16] = peak_temperature(item, where);
    end
    host.ready_mode    = host.READY_RANDOM;
    host.ready_percent = 80;
    start_profile(item);

    // The backdoor acts between clock edges, after the slices' first shot
    // and before the complement shot reads any word of a peak.
    wait_shots(2);
    #(1.0);
    add_peaks(0);
    wait_shots(4);
    #(1.0);
    add_peaks(1);
    finish_profile("headroom");
  endtask

  // ===========================================================================
  // Floor flag run
  // ===========================================================================

  localparam int FLOOR_CASES    = 10;
  localparam int TD_LARGE       = 1023;
  localparam int PERIOD_MAXIMUM = 32'h000F_FFFF;

  typedef enum { FLOOR_PLAIN, FLOOR_LATE_SETTINGS, FLOOR_CLEARED, FLOOR_FLAG_ONLY } floor_variant_t;

  int floor_cases_checked = 0;

  // Every register but STATUS, leaving out the offset words while BUSY
  // refuses them
  task automatic check_other_registers(bit busy);
    for (int addr = 0; addr <= 13; addr++)
      if (addr != ADDR_STATUS && !(busy && addr inside {ADDR_OFFSET_LO, ADDR_OFFSET_HI}))
        check_reg(16'(addr));
  endtask

  task automatic wait_fill_end(string where);
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_reg(ADDR_STATUS, value);
      polls++;
    end while (value[STATUS_FILLING] && polls < 100);
    if (value[STATUS_FILLING])
      fail($sformatf("FILLING still set %s", where));
  endtask

  // The flag as read must agree with the trigger spacing on laser_trig.
  task automatic check_flag_against_pin(longint spacing, int floor_value, string where);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    if (value[STATUS_FLOOR_USED] !== (spacing == floor_value))
      fail($sformatf("FLOOR_USED %b while laser_trig comes every %0d cycles, %s",
                     value[STATUS_FLOOR_USED], spacing, where));
  endtask

  // One START, the flag and the spacing of the first two triggers, then a
  // core reset, which must clear the flag. A period of 2^20 - 1 cycles is
  // too long to wait for, so that case checks the flag alone.
  task automatic floor_case(int trig_delay, int shot_period, floor_variant_t variant);
    int     floor_value;
    int     expected_spacing;
    longint spacing;
    string  where;

    write_reg(ADDR_TRIG_DELAY, trig_delay);
    write_reg(ADDR_SHOT_PERIOD, shot_period);
    write_reg(ADDR_SHOT_GROUPS, 1);
    floor_value = period_floor(int'(shadow[ADDR_TRIG_DELAY]), code_length);
    where = $sformatf("TD %0d, SHOT_PERIOD %0d, floor %0d", shadow[ADDR_TRIG_DELAY],
                      shadow[ADDR_SHOT_PERIOD], floor_value);
    check_status(PHASE_IDLE, {"before START, ", where});

    start_profile(null, 0);
    check_status(PHASE_ACQUIRE, {"after START, ", where});
    check_other_registers(1);
    if (variant == FLOOR_FLAG_ONLY) begin
      wait_shots(1);
    end else begin
      expected_spacing = effective_period(int'(shadow[ADDR_SHOT_PERIOD]),
                                          int'(shadow[ADDR_TRIG_DELAY]), code_length);
      wait_shots(2);
      spacing = shots.last_trigger - shots.first_trigger;
      if (spacing != expected_spacing)
        fail($sformatf("laser_trig spacing %0d, expected %0d, %s", spacing, expected_spacing,
                       where));
      check_flag_against_pin(spacing, floor_value, where);
    end

    // Settings that would set the flag, written after START, must not.
    if (variant == FLOOR_LATE_SETTINGS) begin
      write_reg(ADDR_SHOT_PERIOD, 32'h0);
      write_reg(ADDR_TRIG_DELAY, TD_LARGE);
      check_status(PHASE_ACQUIRE, {"after settings below the floor, ", where});
      wait_shots(3);
      check_flag_against_pin(shots.last_trigger - shots.first_trigger - spacing, floor_value,
                             {"after settings below the floor, ", where});
    end

    // A flag cleared during the measurement stays clear.
    if (variant == FLOOR_CLEARED) begin
      write_reg(ADDR_STATUS, 32'h1 << STATUS_FLOOR_USED);
      check_status(PHASE_ACQUIRE, {"after clearing FLOOR_USED, ", where});
      write_reg(ADDR_SHOT_PERIOD, 32'h0);
      wait_shots(3);
      check_status(PHASE_ACQUIRE, {"one period after clearing FLOOR_USED, ", where});
    end

    pulse_resets(core_reset_min(), 0, 0);
    ring.idle(6);
    check_status(PHASE_IDLE, {"after the core reset, ", where});
    check_other_registers(0);
    floor_cases_checked++;
  endtask

  // A whole measurement at SHOT_PERIOD 0 cut by a host reset, the other
  // sticky bits next to FLOOR_USED, and STARTs that must not set it.
  task automatic floor_sticky_bits(dtsp_case item);
    program_case(item);
    if (!floor_used(int'(shadow[ADDR_SHOT_PERIOD]), int'(shadow[ADDR_TRIG_DELAY]), code_length))
      fail($sformatf("case %s does not run at the floor", item.name));

    // Ring and host resets alone keep the flag.
    start_profile(item);
    check_status(PHASE_ACQUIRE, "after START at SHOT_PERIOD 0");
    wait_shots(1);
    pulse_resets(0, 0, ring_reset_min());
    ring.idle(6);
    check_status(PHASE_ACQUIRE, "after a ring reset");
    check_other_registers(1);
    wait_words(scaled(1500));
    @(posedge clk_host);
    #(7.0);
    pulse_resets(0, host_reset_min(), 0);
    wait_not_busy("after a host reset");
    sticky[STATUS_DONE]        = 1'b1;
    sticky[STATUS_PROFILE_CUT] = 1'b1;
    check_status(PHASE_IDLE, "after a profile cut by a host reset");
    check_other_registers(0);

    // Every sticky bit set, then a write of bit 12 alone
    write_reg(ADDR_CONTROL, CONTROL_FILL);
    note_fill();
    write_reg(ADDR_OFFSET_LO, $urandom, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    check_status(PHASE_FILL, "with every sticky bit set");
    wait_fill_end("after the first FILL");
    write_reg(ADDR_STATUS, 32'h0);
    check_status(PHASE_IDLE, "after writing 0 to STATUS");
    write_reg(ADDR_STATUS, 32'h1 << STATUS_FLOOR_USED);
    check_status(PHASE_IDLE, "after clearing FLOOR_USED alone");

    // START while FILLING, and START with FILL, with the flag clear and
    // SHOT_PERIOD still 0
    write_reg(ADDR_STATUS, 32'h1 << STATUS_START_IGNORED);
    write_reg(ADDR_CONTROL, CONTROL_FILL);
    note_fill();
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    check_status(PHASE_FILL, "after START during FILL");
    wait_fill_end("after the second FILL");
    write_reg(ADDR_CONTROL, CONTROL_START | CONTROL_FILL, RING_REFUSED);
    check_status(PHASE_IDLE, "after START and FILL together");
    check_other_registers(0);

    // Writes of the other sticky bits keep the flag.
    start_profile(null, 0);
    check_status(PHASE_ACQUIRE, "with five sticky bits set");
    write_reg(ADDR_STATUS, STATUS_STICKY & ~(32'h1 << STATUS_FLOOR_USED));
    check_status(PHASE_ACQUIRE, "after clearing bits 11 to 8");
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    write_reg(ADDR_OFFSET_HI, $urandom, RING_REFUSED);
    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
    check_status(PHASE_ACQUIRE, "after an ignored START and a refused offset write");
    write_reg(ADDR_STATUS, ~(32'h1 << STATUS_FLOOR_USED));
    check_status(PHASE_ACQUIRE, "after writing every bit but bit 12");

    // START while BUSY with the flag clear
    write_reg(ADDR_STATUS, 32'h1 << STATUS_FLOOR_USED);
    check_status(PHASE_ACQUIRE, "after clearing FLOOR_USED while BUSY");
    write_reg(ADDR_CONTROL, CONTROL_START);
    sticky[STATUS_START_IGNORED] = 1'b1;
    check_status(PHASE_ACQUIRE, "after START while BUSY");
    check_other_registers(1);
    wait_shots(2);
    check_status(PHASE_ACQUIRE, "one period after START while BUSY");
    pulse_resets(core_reset_min(), 0, 0);
    ring.idle(6);
    check_status(PHASE_IDLE, "after the core reset");
  endtask

  task automatic run_floor_used();
    dtsp_case item = load_case("first_shot");
    int       floor_small;
    int       floor_large;
    bring_up(1000.0, 1000.0, 1000.0);
    if (!item.loaded)
      return;
    floor_sticky_bits(item);

    // 0, one below, at and one above the floor, at TD 0 and 1023
    floor_small = period_floor(0, code_length);
    floor_large = period_floor(TD_LARGE, code_length);
    floor_case(0, 0, FLOOR_PLAIN);
    floor_case(0, floor_small - 1, FLOOR_PLAIN);
    floor_case(0, floor_small, FLOOR_PLAIN);
    floor_case(0, floor_small + 1, FLOOR_LATE_SETTINGS);
    floor_case(TD_LARGE, 0, FLOOR_PLAIN);
    floor_case(TD_LARGE, floor_large - 1, FLOOR_PLAIN);
    floor_case(TD_LARGE, floor_large, FLOOR_CLEARED);
    floor_case(TD_LARGE, floor_large + 1, FLOOR_PLAIN);

    // Bits above the field are ignored, so this period reads 0.
    floor_case(TD_LARGE, 32'hFFF0_0000, FLOOR_FLAG_ONLY);
    floor_case(0, PERIOD_MAXIMUM, FLOOR_FLAG_ONLY);
  endtask

  // ===========================================================================
  // Group count run
  // ===========================================================================

  // 257 groups carry the group counter into bit 8. The host stays in reset,
  // so the decode of the random data is dropped, and no trigger may follow
  // the last shot. This run takes about 17 million cycles and is not one of
  // the sign-off's runs.
  localparam int MANY_GROUPS = 257;

  task automatic run_groups();
    bring_up(1000.0, 1000.0, 1000.0);
    write_reg(ADDR_SHOT_GROUPS, MANY_GROUPS);
    rst_host_n = 1'b0;
    start_profile(null, 0);
    wait_shots(4 * MANY_GROUPS);
    repeat (shots.period + 200)
      @(posedge clk_core);
    pulse_resets(core_reset_min(), 0, 0);
    rst_host_n = 1'b1;
    ring.idle(600);
    require(shots.triggers_checked == 4 * MANY_GROUPS, "every trigger of 257 groups");
  endtask

  // ===========================================================================
  // Run selection, watchdog and verdict
  // ===========================================================================

  real watchdog_ns;

  function automatic real run_limit(string name);
    case (name)
      "workload", "stall":  return 3.0e6;
      "settings":           return 5.0e6;
      "resets":             return 1.2e7;
      "reset_sweep":        return 2.2e7;
      "ring":               return 1.5e6;
      "retention":          return 8.0e6;
      "period":             return 1.6e7;
      "floor_used":         return 6.0e6;
      "offsets":            return (OFFSET_WORDS < OFFSET_SPAN) ? 9.0e6 : 3.0e6;
      "groups":             return 2.2e8;
      default:              return 3.0e6;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = run_limit(test_name);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    summary();
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void summary();
    $display("SUMMARY test %s: %0d host words checked in %0d profiles (%0d cut), %0d wait cycles",
             test_name, host.words_checked, host.profiles_done, host.profiles_cut,
             host.wait_cycles);
    $display("SUMMARY laser: %0d triggers, %0d code cycles, %0d idle cycles, %0d bins driven",
             shots.triggers_checked, shots.code_cycles_checked, shots.idle_cycles_checked,
             shots.bins_driven);
    $display("SUMMARY ring: %0d packets sent, %0d answers checked, worst turnaround %0d cycles",
             ring.packets_sent, ring.packets_checked, ring.turnaround_worst);
    if (banks_visible())
      $display("SUMMARY bank writes: %0d bins, %0d whole shots, latency %0d to %0d cycles (even), %0d to %0d (odd)",
               shots.latency_checked, shots.shots_written, shots.latency_low[0],
               shots.latency_high[0], shots.latency_low[1], shots.latency_high[1]);
    $display("SUMMARY %0d errors in %0.1f us simulated", errors, $realtime / 1000.0);
  endfunction

  // Every run must have exercised what it claims, so that no check passes
  // for want of anything to check.
  task automatic require(bit condition, string what);
    if (!condition)
      fail($sformatf("run %s did not exercise %s", test_name, what));
  endtask

  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      chosen = "workload";
    return chosen == name;
  endfunction

  // Each run is a process of its own, which keeps the simulator's code for
  // any one process small.
  bit run_finished = 0;

  initial if (selected("workload"))    begin run_workload();                     run_finished = 1; end
  initial if (selected("reflectors"))  begin run_single_case("reflectors", 85);  run_finished = 1; end
  initial if (selected("offsets"))     begin run_offsets();                      run_finished = 1; end
  initial if (selected("limits"))      begin run_single_case("limits", 100);     run_finished = 1; end
  initial if (selected("first_shot"))  begin run_first_shot();                   run_finished = 1; end
  // The period run goes on with the FLOOR_USED cases, which sign-off's
  // limit of twelve runs leaves no run of their own.
  int period_profiles;
  int period_triggers;

  initial if (selected("period")) begin
    run_period();
    period_profiles = host.profiles_done;
    period_triggers = shots.triggers_checked;
    run_floor_used();
    run_finished = 1;
  end
  initial if (selected("stall"))       begin run_stall();                        run_finished = 1; end
  initial if (selected("resets"))      begin run_resets();                       run_finished = 1; end
  initial if (selected("reset_sweep")) begin run_reset_sweep();                  run_finished = 1; end
  initial if (selected("settings"))    begin run_settings();                     run_finished = 1; end
  initial if (selected("ring"))        begin run_ring();                         run_finished = 1; end
  initial if (selected("retention"))   begin run_retention();                    run_finished = 1; end
  initial if (selected("headroom"))    begin run_headroom();                     run_finished = 1; end
  initial if (selected("groups"))      begin run_groups();                       run_finished = 1; end
  initial if (selected("floor_used"))  begin run_floor_used();                   run_finished = 1; end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, clk_core %0.3f ns, clk_host %0.3f ns, clk_ring %0.3f ns", test_name,
                   core_period, host_period, ring_period));
    if (!(test_name inside {"workload", "reflectors", "offsets", "limits", "first_shot", "period",
                            "stall", "resets", "reset_sweep", "settings", "ring",
                            "retention", "headroom", "groups", "floor_used"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_finished = 1;
    end
    wait (run_finished);
    ring.idle(40);
    ring.expect_quiet("at the end of the run");
    require(ring.packets_checked > 0, "the ring");
    require(shots.idle_cycles_checked > 1000, "the idle laser outputs");
    require(host.idle_checked > 1000, "the idle host port");
    case (test_name)
      "workload", "reflectors", "limits", "first_shot", "headroom":
        require(host.profiles_done == 1 && host.words_checked == WORDS, "one full profile");
      "offsets": begin
        require(host.profiles_done == 1 && host.words_checked == WORDS, "one full profile");
        if (OFFSET_WORDS < OFFSET_SPAN)
          require(sequence_words == OFFSET_WORDS, "a load of the whole table in sequence");
      end
      "period": begin
        require(period_profiles == 1 && period_triggers >= 7, "the trigger spacing");
        require(floor_cases_checked == FLOOR_CASES && host.profiles_cut == 1
                && shots.triggers_checked - period_triggers >= 24, "every floor case");
      end
      "settings", "retention":
        require(host.profiles_done == 2 && host.words_checked == 2 * WORDS, "two profiles");
      "stall":
        require(host.profiles_done == 1 && host.words_checked == WORDS && host.wait_cycles > 4000,
                "a full profile under backpressure");
      "floor_used":
        require(floor_cases_checked == FLOOR_CASES && host.profiles_cut == 1
                && shots.triggers_checked >= 24, "every floor case");
      default: ;
    endcase
    if (shots.triggers_checked > 0)
      require(shots.code_cycles_checked
              >= code_length * (shots.triggers_checked - shots.shots_cut), "the code bits");

    // ADC port to bank write, where the probe is compiled in
    if (banks_visible()) begin
      shots.check_shots_written();
      if (shots.triggers_checked > 0)
        require(shots.latency_checked > 0, "the bank writes");
      if (shots.latency_checked > 0) begin
        $display("FIGURE adc_to_bank_min_cycles %0d", shots.latency_low[1]);
        $display("FIGURE adc_to_bank_max_cycles %0d", shots.latency_high[0]);
      end
    end
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
