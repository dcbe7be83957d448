// =============================================================================
// dtsp_tb_pkg.sv        Testbench constants, error count and case files
// =============================================================================

`timescale 1ns/1ps

package dtsp_tb_pkg;

  // ===========================================================================
  // Sizes and register map
  // ===========================================================================

  // The bench define DTSP8K selects the 8,192-bin derivative, whose cases
  // stand in a folder of their own.
`ifdef DTSP8K
  localparam int          BINS        = 8192;
  localparam int          FIBER_BINS  = 8334;
  localparam int          PROFILE_MAX = 8500;
  localparam logic [15:0] CONFIG_BINS = 16'h2000;
  localparam string       CASE_FOLDER = "tests/cases/dtsp8k";
`else
  localparam int          BINS        = 16384;
  localparam int          FIBER_BINS  = 16667;
  localparam int          PROFILE_MAX = 17000;
  localparam logic [15:0] CONFIG_BINS = 16'h4000;
  localparam string       CASE_FOLDER = "tests/cases";
`endif

  localparam int WORDS             = BINS / 2;
  localparam int OFFSET_WORDS      = BINS / 4;
  localparam int BANK_ADDRESS_BITS = $clog2(BINS / 8);
  localparam int OFFSET_SPAN       = 4096;
  localparam int FILL_CYCLES       = OFFSET_WORDS / 2;
  localparam int MAX_LENGTH        = 64;
  localparam int CASE_MAGIC        = 32'h44540001;
  localparam int CASE_SIZE         = 8192;

  // Points within a profile are given for 16,384 bins and scale with the
  // bin count.
  function automatic int scaled(int count);
    return count * BINS / 16384;
  endfunction

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG      = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0002;
  localparam logic [15:0] ADDR_STATUS      = 16'h0003;
  localparam logic [15:0] ADDR_SHOT_PERIOD = 16'h0004;
  localparam logic [15:0] ADDR_TRIG_DELAY  = 16'h0005;
  localparam logic [15:0] ADDR_SHOT_GROUPS = 16'h0006;
  localparam logic [15:0] ADDR_DARK_AS     = 16'h0007;
  localparam logic [15:0] ADDR_DARK_ST     = 16'h0008;
  localparam logic [15:0] ADDR_ATTEN       = 16'h0009;
  localparam logic [15:0] ADDR_GAMMA       = 16'h000A;
  localparam logic [15:0] ADDR_OFFSET_ADDR = 16'h000B;
  localparam logic [15:0] ADDR_OFFSET_LO   = 16'h000C;
  localparam logic [15:0] ADDR_OFFSET_HI   = 16'h000D;

  localparam logic [31:0] ID_VALUE      = 32'h44545350;
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_FILL  = 32'h2;

  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_ACQUIRE        = 1;
  localparam int STATUS_DECODE         = 2;
  localparam int STATUS_FILLING        = 3;
  localparam int STATUS_DONE           = 8;
  localparam int STATUS_OFFSET_REFUSED = 9;
  localparam int STATUS_START_IGNORED  = 10;
  localparam int STATUS_PROFILE_CUT    = 11;
  localparam int STATUS_FLOOR_USED     = 12;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_1F00;

  localparam logic [1:0] RING_REQUEST  = 2'b00;
  localparam logic [1:0] RING_DONE     = 2'b01;
  localparam logic [1:0] RING_REFUSED  = 2'b10;
  localparam logic [1:0] RING_RESERVED = 2'b11;

  // Byte 0 of a packet is the most significant byte.
  typedef struct packed {
    logic [1:0]  status;
    logic [4:0]  flags;
    logic        write;
    logic [7:0]  hop;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  // Field width of every writable register, as read back.
  function automatic logic [31:0] field_mask(logic [15:0] addr);
    case (addr)
      ADDR_SHOT_PERIOD: return 32'h000F_FFFF;
      ADDR_TRIG_DELAY:  return 32'h0000_03FF;
      ADDR_SHOT_GROUPS: return 32'h0000_3FFF;
      ADDR_DARK_AS:     return 32'h0000_3FFF;
      ADDR_DARK_ST:     return 32'h0000_3FFF;
      ADDR_ATTEN:       return 32'h0000_FFFF;
      ADDR_GAMMA:       return 32'hFFFF_FFFF;
      ADDR_OFFSET_ADDR: return 32'h0000_0FFF;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    return (addr == ADDR_SHOT_GROUPS) ? 32'd1 : 32'd0;
  endfunction

  function automatic int period_floor(int trig_delay, int length);
    return trig_delay + FIBER_BINS + length + 32;
  endfunction

  // A START that starts a measurement sets FLOOR_USED from its copies.
  function automatic bit floor_used(int shot_period, int trig_delay, int length);
    return (shot_period & 32'h000F_FFFF) <= period_floor(trig_delay & 32'h0000_03FF, length);
  endfunction

  function automatic int effective_period(int shot_period, int trig_delay, int length);
    int floor_value = period_floor(trig_delay, length);
    return (shot_period > floor_value) ? shot_period : floor_value;
  endfunction

  function automatic int effective_groups(int shot_groups);
    if (shot_groups < 1)
      return 1;
    if (shot_groups > 8192)
      return 8192;
    return shot_groups;
  endfunction

  // ===========================================================================
  // Errors and check counts
  // ===========================================================================

  int    errors      = 0;
  int    error_limit = 30;
  string test_name   = "";

  // A run stops at the error limit, because a broken design would otherwise
  // spend the whole watchdog time repeating one fault.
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
  // Bank backdoor
  // ===========================================================================

  // tb/dtsp_tb_probe.sv binds a probe into every SRAM macro. Each probe of a
  // slice bank counts itself here, serves backdoor requests for its own
  // array and reports every write at the macro pins. The sign-off's own
  // bench build does not compile the probe, so there the count stays at zero
  // and the runs that need it refuse to run.
  typedef struct {
    int  slice;
    int  bank;
    int  address;
    real time_ns;
  } bank_write_t;

  int          bank_probes = 0;
  bank_write_t bank_writes [$];

  // One backdoor request at a time, served in zero time by the probe of the
  // named bank
  event        backdoor_go;
  int          backdoor_slice   = 0;
  int          backdoor_bank    = 0;
  int          backdoor_address = 0;
  bit          backdoor_write   = 0;
  logic [63:0] backdoor_data    = '0;
  int          backdoor_served  = 0;

  function automatic void note_bank_write(int slice, int bank, int address, real time_ns);
    bank_write_t entry;
    entry.slice   = slice;
    entry.bank    = bank;
    entry.address = address;
    entry.time_ns = time_ns;
    bank_writes.push_back(entry);
  endfunction

  function automatic bit banks_visible();
    return bank_probes == 16;
  endfunction

  task automatic bank_access(int slice, int bank, int address, bit write,
                             inout logic [63:0] data);
    int served = backdoor_served;
    backdoor_slice   = slice;
    backdoor_bank    = bank;
    backdoor_address = address;
    backdoor_write   = write;
    backdoor_data    = data;

    // Every probe waits for the event again within the step that served the
    // previous request, so a picosecond later all of them are listening.
    #(0.001);
    ->backdoor_go;
    wait (backdoor_served != served);
    data = backdoor_data;
  endtask

  // ===========================================================================
  // Codes
  // ===========================================================================

  // The code is the time-reversed impulse response of the correlator output,
  // so it is derived from the add-subtract stages themselves.
  function automatic void golay_codes(input int length, output bit code_a [MAX_LENGTH],
                                      output bit code_b [MAX_LENGTH]);
    int x [MAX_LENGTH];
    int y [MAX_LENGTH];
    int x_next [MAX_LENGTH];
    int y_next [MAX_LENGTH];
    int delay;
    for (int n = 0; n < MAX_LENGTH; n++) begin
      x[n] = (n == 0) ? 1 : 0;
      y[n] = x[n];
      code_a[n] = 0;
      code_b[n] = 0;
    end
    delay = length / 2;
    while (delay >= 1) begin
      for (int n = 0; n < length; n++) begin
        int delayed = (n >= delay) ? x[n - delay] : 0;
        x_next[n] = delayed + y[n];
        y_next[n] = delayed - y[n];
      end
      for (int n = 0; n < length; n++) begin
        x[n] = x_next[n];
        y[n] = y_next[n];
      end
      delay = delay / 2;
    end
    for (int j = 0; j < length; j++) begin
      code_a[j] = x[length - 1 - j] > 0;
      code_b[j] = y[length - 1 - j] > 0;
    end
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  class dtsp_case;
    string       name;
    bit          loaded;
    int          length;
    int          trig_delay;
    int          shot_period;
    int          shot_groups;
    int          dark_as;
    int          dark_st;
    logic [15:0] atten;
    logic [31:0] gamma;
    int          background_as;
    int          background_st;
    int          noise_amp;
    logic [31:0] noise_seed;
    logic [31:0] fill_lo;
    logic [31:0] fill_hi;
    int          offset_word [$];
    logic [31:0] offset_lo [$];
    logic [31:0] offset_hi [$];
    logic [31:0] expected [];

    // Noise-free ADC level per shot type (A, A', B, B'), channel and bin
    int          level [];

    function new(string case_name);
      name   = case_name;
      loaded = 0;
    endfunction

    function automatic int level_index(int shot_type, int channel, int bin);
      return ((shot_type * 2 + channel) * BINS) + bin;
    endfunction

    function automatic bit load(string folder);
      // Bit 32 marks a word that the file did not fill.
      logic [32:0] words [CASE_SIZE];
      logic [32:0] result [WORDS];
      int          segments;
      int          position;
      int          handle;
      int          response [2][];
      string       case_file;
      string       expected_file;

      case_file     = {folder, "/", name, "/case.memh"};
      expected_file = {folder, "/", name, "/expected.memh"};
      foreach (words[i])
        words[i] = {1'b1, 32'h0};
      foreach (result[i])
        result[i] = {1'b1, 32'h0};

      handle = $fopen(case_file, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s cannot be read", case_file));
        return 0;
      end
      $fclose(handle);
      handle = $fopen(expected_file, "r");
      if (handle == 0) begin
        fail($sformatf("expected file %s cannot be read", expected_file));
        return 0;
      end
      $fclose(handle);

      $readmemh(case_file, words);
      $readmemh(expected_file, result);

      if (words[0] != {1'b0, CASE_MAGIC}) begin
        fail($sformatf("%s: magic word %h", case_file, words[0]));
        return 0;
      end
      length        = words[1];
      trig_delay    = words[2];
      shot_period   = words[3];
      shot_groups   = words[4];
      dark_as       = words[5];
      dark_st       = words[6];
      atten         = words[7][15:0];
      gamma         = words[8];
      background_as = words[9];
      background_st = words[10];
      noise_amp     = words[11];
      noise_seed    = words[12];
      fill_lo       = words[13];
      fill_hi       = words[14];

      position = 16;
      for (int k = 0; k < words[15]; k++) begin
        offset_word.push_back(words[position]);
        offset_lo.push_back(words[position + 1]);
        offset_hi.push_back(words[position + 2]);
        position += 3;
      end

      // Piecewise-constant responses
      segments = words[position];
      position++;
      response[0] = new[BINS];
      response[1] = new[BINS];
      for (int s = 0; s < segments; s++) begin
        int first = words[position + 3 * s];
        int last  = (s + 1 < segments) ? int'(words[position + 3 * s + 3]) : BINS;
        for (int b = first; b < last && b < BINS; b++) begin
          response[0][b] = words[position + 3 * s + 1];
          response[1][b] = words[position + 3 * s + 2];
        end
      end
      position += 3 * segments;
      if (segments == 0 || position > CASE_SIZE || words[position - 1][32]) begin
        fail($sformatf("%s: truncated at word %0d", case_file, position));
        return 0;
      end

      expected = new[WORDS];
      foreach (result[i]) begin
        if (result[i][32]) begin
          fail($sformatf("%s: word %0d missing", expected_file, i));
          return 0;
        end
        expected[i] = result[i][31:0];
      end

      build_levels(response);
      loaded = 1;
      return 1;
    endfunction

    // v[b] = BG + sum over k of u[k] * h[b - k] for each shot type
    function automatic void build_levels(int response [2][]);
      bit code_a [MAX_LENGTH];
      bit code_b [MAX_LENGTH];
      golay_codes(length, code_a, code_b);
      level = new[8 * BINS];
      for (int channel = 0; channel < 2; channel++) begin
        int background = (channel == 0) ? background_as : background_st;
        for (int b = 0; b < BINS; b++) begin
          int sum_a = 0;
          int sum_b = 0;
          int total = 0;
          for (int k = 0; k < length && k <= b; k++) begin
            int h = response[channel][b - k];
            total += h;
            if (code_a[k])
              sum_a += h;
            if (code_b[k])
              sum_b += h;
          end
          level[level_index(0, channel, b)] = background + sum_a;
          level[level_index(1, channel, b)] = background + total - sum_a;
          level[level_index(2, channel, b)] = background + sum_b;
          level[level_index(3, channel, b)] = background + total - sum_b;
        end
      end
    endfunction
  endclass

endpackage
