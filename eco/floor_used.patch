diff -ruN a/model/dtsp_model.py b/model/dtsp_model.py
--- a/model/dtsp_model.py
+++ b/model/dtsp_model.py
@@ -189,6 +189,11 @@
     return max(shot_period & 0xFFFFF, period_floor(trig_delay, length))
 
 
+def floor_used(shot_period, trig_delay, length):
+    """STATUS.FLOOR_USED as set by a START that starts a measurement with these copies."""
+    return (shot_period & 0xFFFFF) <= period_floor(trig_delay, length)
+
+
 def shot_schedule(case):
     """Shots in order, with trigger and first-bin cycles counted from the first trigger."""
     period = effective_period(case.shot_period, case.trig_delay, case.length)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -124,6 +124,27 @@
     assert model.effective_period(0x100000, 0, 64) == 16763
 
 
+@pytest.mark.parametrize("trig_delay, floor_value", [(0, 16763), (1023, 17786)])
+def test_floor_used_boundaries(trig_delay, floor_value):
+    assert model.period_floor(trig_delay, 64) == floor_value
+    for shot_period in (0, 1, floor_value - 1, floor_value):
+        assert model.floor_used(shot_period, trig_delay, 64)
+        assert model.effective_period(shot_period, trig_delay, 64) == floor_value
+    for shot_period in (floor_value + 1, 0xFFFFF):
+        assert not model.floor_used(shot_period, trig_delay, 64)
+        assert model.effective_period(shot_period, trig_delay, 64) == shot_period
+
+
+def test_floor_used_fields():
+    assert model.floor_used(0xFFF00000, 1023, 64)
+    assert model.floor_used(0x100000 | 16763, 0, 64)
+    assert not model.floor_used(0x100000 | 16764, 0, 64)
+    assert model.floor_used(17786, 0x7FF, 64)
+    assert not model.floor_used(16764, 0x400, 64)
+    assert model.floor_used(16731, 0, 32)
+    assert not model.floor_used(16732, 0, 32)
+
+
 def test_schedule_order_and_groups():
     case = Case(trig_delay=7, shot_period=20000, shot_groups=2)
     shots = model.shot_schedule(case)
diff -ruN a/rtl/dtsp_regfile.sv b/rtl/dtsp_regfile.sv
--- a/rtl/dtsp_regfile.sv
+++ b/rtl/dtsp_regfile.sv
@@ -26,6 +26,7 @@
   input  logic        decode,
   input  logic        profile_done,
   input  logic        profile_cut,
+  input  logic        floor_start,
 
   // working copies
   output logic        start,
@@ -156,6 +157,7 @@
   logic        offset_refused;
   logic        start_ignored;
   logic        profile_cut_flag;
+  logic        floor_used;
   logic [11:0] offset_addr;
   logic [31:0] offset_lo;
   logic [31:0] offset_hi;
@@ -189,7 +191,7 @@
 
   assign status_clear = execute && req_write && (req_addr == ADDR_STATUS);
 
-  assign status_value = {20'd0,
+  assign status_value = {19'd0, floor_used,
                          profile_cut_flag, start_ignored, offset_refused, done_flag,
                          4'd0,
                          filling, decode, acquire, busy};
@@ -409,6 +411,7 @@
       offset_refused   <= 1'b0;
       start_ignored    <= 1'b0;
       profile_cut_flag <= 1'b0;
+      floor_used       <= 1'b0;
     end
     else begin
       if (profile_done)
@@ -430,6 +433,11 @@
         profile_cut_flag <= 1'b1;
       else if (status_clear && req_data[11])
         profile_cut_flag <= 1'b0;
+
+      if (floor_start)
+        floor_used <= 1'b1;
+      else if (status_clear && req_data[12])
+        floor_used <= 1'b0;
     end
   end
 
diff -ruN a/rtl/dtsp_sequencer.sv b/rtl/dtsp_sequencer.sv
--- a/rtl/dtsp_sequencer.sv
+++ b/rtl/dtsp_sequencer.sv
@@ -29,6 +29,7 @@
   output logic [3:0]  slice_enable,
   output logic        solve_enable,
   output logic        dec_start,
+  output logic        floor_start,
 
   output logic        busy,
   output logic        acquire,
@@ -94,6 +95,7 @@
   logic [CODE_BITS-1:0]    code_index;
   logic                    code_bit;
   logic [20:0]             period_floor;
+  logic                    period_low;
   logic [13:0]             groups_clamped;
 
   assign start_accept = start && (phase == PHASE_IDLE);
@@ -108,6 +110,8 @@
 
   // Peff = max(SHOT_PERIOD, TD + 16667 + L + 32), stored as Peff - 1
   assign period_floor   = 21'(trig_delay) + 21'(FIBER_BINS + CODE_LENGTH + FLOOR_MARGIN);
+  assign period_low     = !({1'b0, shot_period} > period_floor);
+  assign floor_start    = start_accept && period_low;
   assign groups_clamped = (shot_groups == 14'd0)    ? 14'd1 :
                           (shot_groups > 14'd8192)  ? 14'd8192 :
                           shot_groups;
@@ -119,10 +123,10 @@
       groups_last  <= '0;
     end
     else if (start_accept) begin
-      if ({1'b0, shot_period} > period_floor)
-        period_last <= shot_period - 20'd1;
-      else
+      if (period_low)
         period_last <= period_floor[19:0] - 20'd1;
+      else
+        period_last <= shot_period - 20'd1;
       window_start <= 11'(trig_delay) + 11'(LEAD - 1);
       groups_last  <= 13'(groups_clamped - 14'd1);
     end
diff -ruN a/rtl/dtsp_top.sv b/rtl/dtsp_top.sv
--- a/rtl/dtsp_top.sv
+++ b/rtl/dtsp_top.sv
@@ -98,6 +98,7 @@
   logic        decode;
   logic        profile_done;
   logic        profile_cut;
+  logic        floor_start;
   logic        start;
   logic [19:0] shot_period;
   logic [9:0]  trig_delay;
@@ -132,6 +133,7 @@
     .decode       (decode),
     .profile_done (profile_done),
     .profile_cut  (profile_cut),
+    .floor_start  (floor_start),
     .start        (start),
     .shot_period  (shot_period),
     .trig_delay   (trig_delay),
@@ -183,6 +185,7 @@
     .slice_enable (slice_enable),
     .solve_enable (solve_enable),
     .dec_start    (dec_start),
+    .floor_start  (floor_start),
     .busy         (busy),
     .acquire      (acquire),
     .decode       (decode)
diff -ruN a/tb/dtsp_tb.sv b/tb/dtsp_tb.sv
--- a/tb/dtsp_tb.sv
+++ b/tb/dtsp_tb.sv
@@ -253,6 +253,13 @@
     endcase
   endfunction
 
+  // The working copies of a START that starts a measurement are the
+  // settings as they read at that moment.
+  function automatic void note_start();
+    if (floor_used(int'(shadow[ADDR_SHOT_PERIOD]), int'(shadow[ADDR_TRIG_DELAY]), code_length))
+      sticky[STATUS_FLOOR_USED] = 1'b1;
+  endfunction
+
   function automatic void note_fill();
     foreach (offset_memory[i]) begin
       offset_memory[i] = {holding_hi, holding_lo};
@@ -264,12 +271,15 @@
   // Register access
   // ===========================================================================
 
+  logic [1:0] write_status = 2'b00;
+
   task automatic do_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] expected);
     bit          responded;
     logic [1:0]  status;
     logic [31:0] value;
     ring.access(1'b1, addr, data, responded, status, value);
+    write_status = responded ? status : RING_REQUEST;
     if (!responded)
       return;
     if (status !== expected)
@@ -328,7 +338,7 @@
   // Phase bits must match exactly, sticky bits as the model has them.
   task automatic do_status(logic [3:0] phases, string where);
     logic [31:0] value;
-    logic [31:0] expected = {20'h0, sticky[11:8], 4'h0, phases};
+    logic [31:0] expected = {19'h0, sticky[12:8], 4'h0, phases};
     do_read(ADDR_STATUS, value, RING_DONE);
     if (value !== expected)
       fail($sformatf("STATUS %h %s, expected %h", value, where, expected));
@@ -547,6 +557,8 @@
     if (with_data)
       host.arm(item);
     write_reg(ADDR_CONTROL, CONTROL_START);
+    if (write_status == RING_DONE)
+      note_start();
     shots.set_start_window(ring.request_core, ring.response_core);
   endtask
 
@@ -1815,6 +1827,210 @@
   endtask
 
   // ===========================================================================
+  // Floor flag run
+  // ===========================================================================
+
+  localparam int FLOOR_CASES    = 10;
+  localparam int TD_LARGE       = 1023;
+  localparam int PERIOD_MAXIMUM = 32'h000F_FFFF;
+
+  typedef enum { FLOOR_PLAIN, FLOOR_LATE_SETTINGS, FLOOR_CLEARED, FLOOR_FLAG_ONLY } floor_variant_t;
+
+  int floor_cases_checked = 0;
+
+  // Every register but STATUS, leaving out the offset words while BUSY
+  // refuses them
+  task automatic check_other_registers(bit busy);
+    for (int addr = 0; addr <= 13; addr++)
+      if (addr != ADDR_STATUS && !(busy && addr inside {ADDR_OFFSET_LO, ADDR_OFFSET_HI}))
+        check_reg(16'(addr));
+  endtask
+
+  task automatic wait_fill_end(string where);
+    logic [31:0] value;
+    int          polls = 0;
+    do begin
+      read_reg(ADDR_STATUS, value);
+      polls++;
+    end while (value[STATUS_FILLING] && polls < 100);
+    if (value[STATUS_FILLING])
+      fail($sformatf("FILLING still set %s", where));
+  endtask
+
+  // The flag as read must agree with the trigger spacing on laser_trig.
+  task automatic check_flag_against_pin(longint spacing, int floor_value, string where);
+    logic [31:0] value;
+    read_reg(ADDR_STATUS, value);
+    if (value[STATUS_FLOOR_USED] !== (spacing == floor_value))
+      fail($sformatf("FLOOR_USED %b while laser_trig comes every %0d cycles, %s",
+                     value[STATUS_FLOOR_USED], spacing, where));
+  endtask
+
+  // One START, the flag and the spacing of the first two triggers, then a
+  // core reset, which must clear the flag. A period of 2^20 - 1 cycles is
+  // too long to wait for, so that case checks the flag alone.
+  task automatic floor_case(int trig_delay, int shot_period, floor_variant_t variant);
+    int     floor_value;
+    int     expected_spacing;
+    longint spacing;
+    string  where;
+
+    write_reg(ADDR_TRIG_DELAY, trig_delay);
+    write_reg(ADDR_SHOT_PERIOD, shot_period);
+    write_reg(ADDR_SHOT_GROUPS, 1);
+    floor_value = period_floor(int'(shadow[ADDR_TRIG_DELAY]), code_length);
+    where = $sformatf("TD %0d, SHOT_PERIOD %0d, floor %0d", shadow[ADDR_TRIG_DELAY],
+                      shadow[ADDR_SHOT_PERIOD], floor_value);
+    check_status(PHASE_IDLE, {"before START, ", where});
+
+    start_profile(null, 0);
+    check_status(PHASE_ACQUIRE, {"after START, ", where});
+    check_other_registers(1);
+    if (variant == FLOOR_FLAG_ONLY) begin
+      wait_shots(1);
+    end else begin
+      expected_spacing = effective_period(int'(shadow[ADDR_SHOT_PERIOD]),
+                                          int'(shadow[ADDR_TRIG_DELAY]), code_length);
+      wait_shots(2);
+      spacing = shots.last_trigger - shots.first_trigger;
+      if (spacing != expected_spacing)
+        fail($sformatf("laser_trig spacing %0d, expected %0d, %s", spacing, expected_spacing,
+                       where));
+      check_flag_against_pin(spacing, floor_value, where);
+    end
+
+    // Settings that would set the flag, written after START, must not.
+    if (variant == FLOOR_LATE_SETTINGS) begin
+      write_reg(ADDR_SHOT_PERIOD, 32'h0);
+      write_reg(ADDR_TRIG_DELAY, TD_LARGE);
+      check_status(PHASE_ACQUIRE, {"after settings below the floor, ", where});
+      wait_shots(3);
+      check_flag_against_pin(shots.last_trigger - shots.first_trigger - spacing, floor_value,
+                             {"after settings below the floor, ", where});
+    end
+
+    // A flag cleared during the measurement stays clear.
+    if (variant == FLOOR_CLEARED) begin
+      write_reg(ADDR_STATUS, 32'h1 << STATUS_FLOOR_USED);
+      check_status(PHASE_ACQUIRE, {"after clearing FLOOR_USED, ", where});
+      write_reg(ADDR_SHOT_PERIOD, 32'h0);
+      wait_shots(3);
+      check_status(PHASE_ACQUIRE, {"one period after clearing FLOOR_USED, ", where});
+    end
+
+    pulse_resets(core_reset_min(), 0, 0);
+    ring.idle(6);
+    check_status(PHASE_IDLE, {"after the core reset, ", where});
+    check_other_registers(0);
+    floor_cases_checked++;
+  endtask
+
+  // A whole measurement at SHOT_PERIOD 0 cut by a host reset, the other
+  // sticky bits next to FLOOR_USED, and STARTs that must not set it.
+  task automatic floor_sticky_bits(dtsp_case item);
+    program_case(item);
+    if (!floor_used(int'(shadow[ADDR_SHOT_PERIOD]), int'(shadow[ADDR_TRIG_DELAY]), code_length))
+      fail($sformatf("case %s does not run at the floor", item.name));
+
+    // Ring and host resets alone keep the flag.
+    start_profile(item);
+    check_status(PHASE_ACQUIRE, "after START at SHOT_PERIOD 0");
+    wait_shots(1);
+    pulse_resets(0, 0, ring_reset_min());
+    ring.idle(6);
+    check_status(PHASE_ACQUIRE, "after a ring reset");
+    check_other_registers(1);
+    wait_words(1500);
+    @(posedge clk_host);
+    #(7.0);
+    pulse_resets(0, host_reset_min(), 0);
+    wait_not_busy("after a host reset");
+    sticky[STATUS_DONE]        = 1'b1;
+    sticky[STATUS_PROFILE_CUT] = 1'b1;
+    check_status(PHASE_IDLE, "after a profile cut by a host reset");
+    check_other_registers(0);
+
+    // Every sticky bit set, then a write of bit 12 alone
+    write_reg(ADDR_CONTROL, CONTROL_FILL);
+    note_fill();
+    write_reg(ADDR_OFFSET_LO, $urandom, RING_REFUSED);
+    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
+    write_reg(ADDR_CONTROL, CONTROL_START);
+    sticky[STATUS_START_IGNORED] = 1'b1;
+    check_status(PHASE_FILL, "with every sticky bit set");
+    wait_fill_end("after the first FILL");
+    write_reg(ADDR_STATUS, 32'h0);
+    check_status(PHASE_IDLE, "after writing 0 to STATUS");
+    write_reg(ADDR_STATUS, 32'h1 << STATUS_FLOOR_USED);
+    check_status(PHASE_IDLE, "after clearing FLOOR_USED alone");
+
+    // START while FILLING, and START with FILL, with the flag clear and
+    // SHOT_PERIOD still 0
+    write_reg(ADDR_STATUS, 32'h1 << STATUS_START_IGNORED);
+    write_reg(ADDR_CONTROL, CONTROL_FILL);
+    note_fill();
+    write_reg(ADDR_CONTROL, CONTROL_START);
+    sticky[STATUS_START_IGNORED] = 1'b1;
+    check_status(PHASE_FILL, "after START during FILL");
+    wait_fill_end("after the second FILL");
+    write_reg(ADDR_CONTROL, CONTROL_START | CONTROL_FILL, RING_REFUSED);
+    check_status(PHASE_IDLE, "after START and FILL together");
+    check_other_registers(0);
+
+    // Writes of the other sticky bits keep the flag.
+    start_profile(null, 0);
+    check_status(PHASE_ACQUIRE, "with five sticky bits set");
+    write_reg(ADDR_STATUS, STATUS_STICKY & ~(32'h1 << STATUS_FLOOR_USED));
+    check_status(PHASE_ACQUIRE, "after clearing bits 11 to 8");
+    write_reg(ADDR_CONTROL, CONTROL_START);
+    sticky[STATUS_START_IGNORED] = 1'b1;
+    write_reg(ADDR_OFFSET_HI, $urandom, RING_REFUSED);
+    sticky[STATUS_OFFSET_REFUSED] = 1'b1;
+    check_status(PHASE_ACQUIRE, "after an ignored START and a refused offset write");
+    write_reg(ADDR_STATUS, ~(32'h1 << STATUS_FLOOR_USED));
+    check_status(PHASE_ACQUIRE, "after writing every bit but bit 12");
+
+    // START while BUSY with the flag clear
+    write_reg(ADDR_STATUS, 32'h1 << STATUS_FLOOR_USED);
+    check_status(PHASE_ACQUIRE, "after clearing FLOOR_USED while BUSY");
+    write_reg(ADDR_CONTROL, CONTROL_START);
+    sticky[STATUS_START_IGNORED] = 1'b1;
+    check_status(PHASE_ACQUIRE, "after START while BUSY");
+    check_other_registers(1);
+    wait_shots(2);
+    check_status(PHASE_ACQUIRE, "one period after START while BUSY");
+    pulse_resets(core_reset_min(), 0, 0);
+    ring.idle(6);
+    check_status(PHASE_IDLE, "after the core reset");
+  endtask
+
+  task automatic run_floor_used();
+    dtsp_case item = load_case("first_shot");
+    int       floor_small;
+    int       floor_large;
+    bring_up(1000.0, 1000.0, 1000.0);
+    if (!item.loaded)
+      return;
+    floor_sticky_bits(item);
+
+    // 0, one below, at and one above the floor, at TD 0 and 1023
+    floor_small = period_floor(0, code_length);
+    floor_large = period_floor(TD_LARGE, code_length);
+    floor_case(0, 0, FLOOR_PLAIN);
+    floor_case(0, floor_small - 1, FLOOR_PLAIN);
+    floor_case(0, floor_small, FLOOR_PLAIN);
+    floor_case(0, floor_small + 1, FLOOR_LATE_SETTINGS);
+    floor_case(TD_LARGE, 0, FLOOR_PLAIN);
+    floor_case(TD_LARGE, floor_large - 1, FLOOR_PLAIN);
+    floor_case(TD_LARGE, floor_large, FLOOR_CLEARED);
+    floor_case(TD_LARGE, floor_large + 1, FLOOR_PLAIN);
+
+    // Bits above the field are ignored, so this period reads 0.
+    floor_case(TD_LARGE, 32'hFFF0_0000, FLOOR_FLAG_ONLY);
+    floor_case(0, PERIOD_MAXIMUM, FLOOR_FLAG_ONLY);
+  endtask
+
+  // ===========================================================================
   // Group count run
   // ===========================================================================
 
@@ -1852,7 +2068,8 @@
       "reset_sweep":        return 1.5e7;
       "ring":               return 1.5e6;
       "retention":          return 8.0e6;
-      "period":             return 1.0e7;
+      "period":             return 1.6e7;
+      "floor_used":         return 6.0e6;
       "groups":             return 2.2e8;
       default:              return 3.0e6;
     endcase
@@ -1908,7 +2125,18 @@
   initial if (selected("offsets"))     begin run_offsets();                      run_finished = 1; end
   initial if (selected("limits"))      begin run_single_case("limits", 100);     run_finished = 1; end
   initial if (selected("first_shot"))  begin run_first_shot();                   run_finished = 1; end
-  initial if (selected("period"))      begin run_period();                       run_finished = 1; end
+  // The period run goes on with the FLOOR_USED cases, which sign-off's
+  // limit of twelve runs leaves no run of their own.
+  int period_profiles;
+  int period_triggers;
+
+  initial if (selected("period")) begin
+    run_period();
+    period_profiles = host.profiles_done;
+    period_triggers = shots.triggers_checked;
+    run_floor_used();
+    run_finished = 1;
+  end
   initial if (selected("stall"))       begin run_stall();                        run_finished = 1; end
   initial if (selected("resets"))      begin run_resets();                       run_finished = 1; end
   initial if (selected("reset_sweep")) begin run_reset_sweep();                  run_finished = 1; end
@@ -1917,6 +2145,7 @@
   initial if (selected("retention"))   begin run_retention();                    run_finished = 1; end
   initial if (selected("headroom"))    begin run_headroom();                     run_finished = 1; end
   initial if (selected("groups"))      begin run_groups();                       run_finished = 1; end
+  initial if (selected("floor_used"))  begin run_floor_used();                   run_finished = 1; end
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1925,7 +2154,7 @@
                    core_period, host_period, ring_period));
     if (!(test_name inside {"workload", "reflectors", "offsets", "limits", "first_shot", "period",
                             "stall", "resets", "reset_sweep", "settings", "ring",
-                            "retention", "headroom", "groups"})) begin
+                            "retention", "headroom", "groups", "floor_used"})) begin
       fail($sformatf("unknown run %s", test_name));
       run_finished = 1;
     end
@@ -1938,13 +2167,19 @@
     case (test_name)
       "workload", "reflectors", "offsets", "limits", "first_shot", "headroom":
         require(host.profiles_done == 1 && host.words_checked == WORDS, "one full profile");
-      "period":
-        require(host.profiles_done == 1 && shots.triggers_checked >= 7, "the trigger spacing");
+      "period": begin
+        require(period_profiles == 1 && period_triggers >= 7, "the trigger spacing");
+        require(floor_cases_checked == FLOOR_CASES && host.profiles_cut == 1
+                && shots.triggers_checked - period_triggers >= 24, "every floor case");
+      end
       "settings", "retention":
         require(host.profiles_done == 2 && host.words_checked == 2 * WORDS, "two profiles");
       "stall":
         require(host.profiles_done == 1 && host.words_checked == WORDS && host.wait_cycles > 4000,
                 "a full profile under backpressure");
+      "floor_used":
+        require(floor_cases_checked == FLOOR_CASES && host.profiles_cut == 1
+                && shots.triggers_checked >= 24, "every floor case");
       default: ;
     endcase
     if (shots.triggers_checked > 0)
diff -ruN a/tb/dtsp_tb_pkg.sv b/tb/dtsp_tb_pkg.sv
--- a/tb/dtsp_tb_pkg.sv
+++ b/tb/dtsp_tb_pkg.sv
@@ -43,7 +43,8 @@
   localparam int STATUS_OFFSET_REFUSED = 9;
   localparam int STATUS_START_IGNORED  = 10;
   localparam int STATUS_PROFILE_CUT    = 11;
-  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F00;
+  localparam int STATUS_FLOOR_USED     = 12;
+  localparam logic [31:0] STATUS_STICKY = 32'h0000_1F00;
 
   localparam logic [1:0] RING_REQUEST  = 2'b00;
   localparam logic [1:0] RING_DONE     = 2'b01;
@@ -83,6 +84,11 @@
     return trig_delay + 16667 + length + 32;
   endfunction
 
+  // A START that starts a measurement sets FLOOR_USED from its copies.
+  function automatic bit floor_used(int shot_period, int trig_delay, int length);
+    return (shot_period & 32'h000F_FFFF) <= period_floor(trig_delay & 32'h0000_03FF, length);
+  endfunction
+
   function automatic int effective_period(int shot_period, int trig_delay, int length);
     int floor_value = period_floor(trig_delay, length);
     return (shot_period > floor_value) ? shot_period : floor_value;
diff -ruN a/tb/dtsp_tb_regfile.sv b/tb/dtsp_tb_regfile.sv
--- a/tb/dtsp_tb_regfile.sv
+++ b/tb/dtsp_tb_regfile.sv
@@ -0,0 +1,381 @@
+// =============================================================================
+// dtsp_tb_regfile.sv    Unit testbench of the register file status bits
+// =============================================================================
+
+`timescale 1ns/1ps
+
+module dtsp_tb_regfile;
+
+  import dtsp_tb_pkg::*;
+
+  localparam real PERIOD      = 11.764;
+  localparam real SKEW        = 2.0;
+  localparam int  ACK_LIMIT   = 40;
+  localparam int  FIRST_SHIFT = -3;
+  localparam int  LAST_SHIFT  = 2;
+
+  // ===========================================================================
+  // Clock, reset and design
+  // ===========================================================================
+
+  logic   clk        = 1'b0;
+  logic   rst_n      = 1'b0;
+  logic   ring_rst_n = 1'b0;
+  longint cycle      = 0;
+
+  always #(PERIOD / 2.0) clk = !clk;
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  logic        req          = 1'b0;
+  logic        req_write    = 1'b0;
+  logic [15:0] req_addr     = '0;
+  logic [31:0] req_data     = '0;
+  logic        ack;
+  logic        ack_refused;
+  logic [31:0] ack_data;
+  logic        busy         = 1'b0;
+  logic        acquire      = 1'b0;
+  logic        decode       = 1'b0;
+  logic        profile_done = 1'b0;
+  logic        profile_cut  = 1'b0;
+  logic        floor_pulse  = 1'b0;
+  logic        floor_hold   = 1'b0;
+  logic        floor_start;
+  logic        start;
+  logic [19:0] shot_period;
+  logic [9:0]  trig_delay;
+  logic [13:0] shot_groups;
+  logic [13:0] dark_as;
+  logic [13:0] dark_st;
+  logic [15:0] atten;
+  logic [31:0] gamma;
+  logic        cal_req;
+  logic        cal_write;
+  logic        cal_fill;
+  logic [11:0] cal_word;
+  logic [63:0] cal_wdata;
+  logic        cal_ack      = 1'b0;
+
+  // The sequencer compares the copies that come with start, in the cycle of
+  // start. Here that comparison stands in for it while the stand-in is on.
+  bit          stand_in     = 0;
+
+  assign floor_start = floor_pulse || floor_hold ||
+                       (stand_in && start === 1'b1 &&
+                        floor_used(int'(shot_period), int'(trig_delay), dtsp_pkg::CODE_LENGTH));
+
+  dtsp_regfile dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .test_mode    (1'b0),
+    .ring_rst_n   (ring_rst_n),
+    .req          (req),
+    .req_write    (req_write),
+    .req_addr     (req_addr),
+    .req_data     (req_data),
+    .ack          (ack),
+    .ack_refused  (ack_refused),
+    .ack_data     (ack_data),
+    .busy         (busy),
+    .acquire      (acquire),
+    .decode       (decode),
+    .profile_done (profile_done),
+    .profile_cut  (profile_cut),
+    .floor_start  (floor_start),
+    .start        (start),
+    .shot_period  (shot_period),
+    .trig_delay   (trig_delay),
+    .shot_groups  (shot_groups),
+    .dark_as      (dark_as),
+    .dark_st      (dark_st),
+    .atten        (atten),
+    .gamma        (gamma),
+    .cal_req      (cal_req),
+    .cal_write    (cal_write),
+    .cal_fill     (cal_fill),
+    .cal_word     (cal_word),
+    .cal_wdata    (cal_wdata),
+    .cal_ack      (cal_ack),
+    .cal_rdata    (64'h0)
+  );
+
+  always @(posedge clk)
+    cal_ack <= cal_req === 1'b1;
+
+  // ===========================================================================
+  // Stimulus
+  // ===========================================================================
+
+  task automatic next_cycle();
+    @(posedge clk);
+    #(SKEW);
+  endtask
+
+  // Event pulses for one edge. An edge is named by the value that cycle
+  // holds just after it, and a pulse meant for edge N is driven after N - 1.
+  typedef struct {
+    longint edge_number;
+    bit     floor;
+    bit     done;
+    bit     cut;
+  } pulse_t;
+
+  localparam pulse_t NO_PULSE = '{-1, 0, 0, 0};
+
+  function automatic void drive_pulse(pulse_t pulse);
+    bit due = (cycle + 1 == pulse.edge_number);
+    floor_pulse  = due && pulse.floor;
+    profile_done = due && pulse.done;
+    profile_cut  = due && pulse.cut;
+  endfunction
+
+  longint request_cycle = 0;
+  longint ack_cycle     = 0;
+
+  // One four-phase handshake as the ring node runs it. The pulse edge is
+  // given relative to the cycle in which req rises.
+  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
+                        output bit refused, output logic [31:0] value,
+                        input pulse_t pulse = NO_PULSE, input int pulse_after = 0);
+    int waited = 0;
+    next_cycle();
+    req_write     = write;
+    req_addr      = addr;
+    req_data      = data;
+    req           = 1'b1;
+    request_cycle = cycle;
+    if (pulse.edge_number < 0)
+      pulse.edge_number = -1;
+    else
+      pulse.edge_number = request_cycle + pulse_after;
+    drive_pulse(pulse);
+    while (ack !== 1'b1 && waited < ACK_LIMIT) begin
+      next_cycle();
+      drive_pulse(pulse);
+      waited++;
+    end
+    if (ack !== 1'b1) begin
+      fail($sformatf("no ack for %s of address %h", write ? "write" : "read", addr));
+      req = 1'b0;
+      return;
+    end
+    ack_cycle = cycle;
+    refused   = ack_refused;
+    value     = ack_data;
+    req       = 1'b0;
+    waited    = 0;
+    while ((ack !== 1'b0 || cycle < pulse.edge_number) && waited < ACK_LIMIT) begin
+      next_cycle();
+      drive_pulse(pulse);
+      waited++;
+    end
+    if (ack !== 1'b0)
+      fail("ack did not fall");
+    drive_pulse(NO_PULSE);
+  endtask
+
+  task automatic write_status(logic [31:0] data, input pulse_t pulse = NO_PULSE,
+                              input int pulse_after = 0);
+    bit          refused;
+    logic [31:0] value;
+    access(1'b1, ADDR_STATUS, data, refused, value, pulse, pulse_after);
+    if (refused)
+      fail($sformatf("STATUS write %h refused", data));
+  endtask
+
+  task automatic expect_status(logic [31:0] expected, string where);
+    bit          refused;
+    logic [31:0] value;
+    access(1'b0, ADDR_STATUS, 32'h0, refused, value);
+    if (refused || value !== expected)
+      fail($sformatf("STATUS %h %s, expected %h", value, where, expected));
+  endtask
+
+  task automatic pulse_alone(pulse_t pulse);
+    next_cycle();
+    pulse.edge_number = cycle + 1;
+    drive_pulse(pulse);
+    next_cycle();
+    drive_pulse(NO_PULSE);
+  endtask
+
+  task automatic write_setting(logic [15:0] addr, logic [31:0] data);
+    bit          refused;
+    logic [31:0] value;
+    access(1'b1, addr, data, refused, value);
+    if (refused)
+      fail($sformatf("write of %h to address %h refused", data, addr));
+  endtask
+
+  task automatic expect_setting(logic [15:0] addr, logic [31:0] expected);
+    bit          refused;
+    logic [31:0] value;
+    access(1'b0, addr, 32'h0, refused, value);
+    if (refused || value !== expected)
+      fail($sformatf("address %h reads %h, expected %h", addr, value, expected));
+  endtask
+
+  // ===========================================================================
+  // Cases
+  // ===========================================================================
+
+  localparam logic [31:0] FLOOR = 32'h1 << STATUS_FLOOR_USED;
+  localparam logic [31:0] DONE  = 32'h1 << STATUS_DONE;
+  localparam logic [31:0] CUT   = 32'h1 << STATUS_PROFILE_CUT;
+
+  int same_edge_steps = 0;
+
+  task automatic plain_cases();
+    pulse_t floor_only = '{0, 1, 0, 0};
+    pulse_t all_events = '{0, 1, 1, 1};
+
+    expect_status(32'h0, "after reset");
+
+    // Set, write 0, writes of other bits, write 1
+    pulse_alone(floor_only);
+    expect_status(FLOOR, "after the set input");
+    write_status(32'h0);
+    expect_status(FLOOR, "after writing 0");
+    write_status(32'h0000_0F0F);
+    expect_status(FLOOR, "after writing bits 11 to 8 and 3 to 0");
+    write_status(~FLOOR);
+    expect_status(FLOOR, "after writing every bit but bit 12");
+    write_status(FLOOR);
+    expect_status(32'h0, "after writing 1 to bit 12");
+
+    // Bit 12 next to DONE and PROFILE_CUT
+    pulse_alone(all_events);
+    expect_status(FLOOR | DONE | CUT, "after three events");
+    write_status(FLOOR);
+    expect_status(DONE | CUT, "after clearing bit 12 alone");
+    pulse_alone(floor_only);
+    write_status(DONE | CUT);
+    expect_status(FLOOR, "after clearing DONE and PROFILE_CUT");
+
+    // A set input held through the clearing write wins at every edge.
+    next_cycle();
+    floor_hold = 1'b1;
+    write_status(FLOOR);
+    floor_hold = 1'b0;
+    expect_status(FLOOR, "after a clear against a held set input");
+    write_status(FLOOR);
+    expect_status(32'h0, "after the set input fell");
+
+    // Phase inputs read beside the flag
+    pulse_alone(floor_only);
+    busy    = 1'b1;
+    acquire = 1'b1;
+    expect_status(FLOOR | 32'h3, "with BUSY and ACQUIRE");
+    busy    = 1'b0;
+    acquire = 1'b0;
+
+    // A ring reset alone keeps the flag, a core reset clears it.
+    next_cycle();
+    ring_rst_n = 1'b0;
+    repeat (8)
+      next_cycle();
+    ring_rst_n = 1'b1;
+    repeat (4)
+      next_cycle();
+    expect_status(FLOOR, "after a ring reset");
+    rst_n = 1'b0;
+    repeat (4)
+      next_cycle();
+    rst_n = 1'b1;
+    repeat (4)
+      next_cycle();
+    expect_status(32'h0, "after a core reset");
+  endtask
+
+  // START with the sequencer stand-in: a START that starts sets the flag
+  // from its copies, an ignored one leaves it.
+  task automatic start_cases();
+    int floor_value = period_floor(0, dtsp_pkg::CODE_LENGTH);
+    stand_in = 1;
+    write_setting(ADDR_TRIG_DELAY, 32'h0);
+    write_setting(ADDR_SHOT_PERIOD, floor_value + 1);
+    write_setting(ADDR_CONTROL, CONTROL_START);
+    expect_status(32'h0, "after START above the floor");
+    write_setting(ADDR_SHOT_PERIOD, floor_value);
+    write_setting(ADDR_CONTROL, CONTROL_START);
+    expect_status(FLOOR, "after START at the floor");
+    write_status(FLOOR);
+    busy = 1'b1;
+    write_setting(ADDR_SHOT_PERIOD, 32'h0);
+    write_setting(ADDR_CONTROL, CONTROL_START);
+    expect_status((32'h1 << STATUS_START_IGNORED) | 32'h1, "after START while BUSY");
+    busy = 1'b0;
+    expect_setting(ADDR_SHOT_PERIOD, 32'h0);
+    expect_setting(ADDR_TRIG_DELAY, 32'h0);
+    write_status(STATUS_STICKY);
+    expect_status(32'h0, "after clearing every sticky bit");
+    stand_in = 0;
+  endtask
+
+  // The set input, DONE and PROFILE_CUT pulse at one edge near the edge of a
+  // STATUS write that clears all three. The clear acts at the edge at which
+  // ack rises, so from that edge on the bits must stay set. The three bits
+  // must agree at every step, because they share one rule.
+  task automatic same_edge_cases();
+    pulse_t      events = '{0, 1, 1, 1};
+    int          ack_delay;
+    int          shift;
+    bit          refused;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    access(1'b0, ADDR_STATUS, 32'h0, refused, value);
+    ack_delay = int'(ack_cycle - request_cycle);
+    note($sformatf("ack rises at the %0dth edge after req", ack_delay));
+    if (ack_delay + FIRST_SHIFT < 1)
+      fail($sformatf("ack after only %0d edges leaves no room before the clear", ack_delay));
+
+    for (shift = FIRST_SHIFT; shift <= LAST_SHIFT; shift++) begin
+      write_status(FLOOR | DONE | CUT, events, ack_delay + shift);
+      if (ack_cycle - request_cycle != ack_delay)
+        fail($sformatf("ack moved to edge %0d", ack_cycle - request_cycle));
+      expected = (shift >= 0) ? (FLOOR | DONE | CUT) : 32'h0;
+      expect_status(expected, $sformatf("with the events %0d edges from the clearing edge", shift));
+      if (shift == 0)
+        same_edge_steps++;
+      write_status(STATUS_STICKY);
+      expect_status(32'h0, "after clearing the step");
+    end
+  endtask
+
+  // ===========================================================================
+  // Run and verdict
+  // ===========================================================================
+
+  initial begin
+    test_name = "regfile";
+    #(200000.0);
+    fail("watchdog");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    repeat (4)
+      @(posedge clk);
+    #(SKEW);
+    ring_rst_n = 1'b1;
+    rst_n      = 1'b1;
+    repeat (4)
+      next_cycle();
+    plain_cases();
+    start_cases();
+    same_edge_cases();
+    if (same_edge_steps != 1)
+      fail("the same-edge step did not run");
+    $display("SUMMARY %0d errors in %0.1f us simulated", errors, $realtime / 1000.0);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
