// =============================================================================
// dtsp_tb_regfile.sv    Unit testbench of the register file status bits
// =============================================================================

`timescale 1ns/1ps

module dtsp_tb_regfile;

  import dtsp_tb_pkg::*;

  localparam real PERIOD      = 11.764;
  localparam real SKEW        = 2.0;
  localparam int  ACK_LIMIT   = 40;
  localparam int  FIRST_SHIFT = -3;
  localparam int  LAST_SHIFT  = 2;

  // ===========================================================================
  // Clock, reset and design
  // ===========================================================================

  logic   clk        = 1'b0;
  logic   rst_n      = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle      = 0;

  always #(PERIOD / 2.0) clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic        req          = 1'b0;
  logic        req_write    = 1'b0;
  logic [15:0] req_addr     = '0;
  logic [31:0] req_data     = '0;
  logic        ack;
  logic        ack_refused;
  logic [31:0] ack_data;
  logic        busy         = 1'b0;
  logic        acquire      = 1'b0;
  logic        decode       = 1'b0;
  logic        profile_done = 1'b0;
  logic        profile_cut  = 1'b0;
  logic        floor_pulse  = 1'b0;
  logic        floor_hold   = 1'b0;
  logic        floor_start;
  logic        start;
  logic [19:0] shot_period;
  logic [9:0]  trig_delay;
  logic [13:0] shot_groups;
  logic [13:0] dark_as;
  logic [13:0] dark_st;
  logic [15:0] atten;
  logic [31:0] gamma;
  logic        cal_req;
  logic        cal_write;
  logic        cal_fill;
  logic [11:0] cal_word;
  logic [63:0] cal_wdata;
  logic        cal_ack      = 1'b0;

  // The sequencer compares the copies that come with start, in the cycle of
  // start. Here that comparison stands in for it while the stand-in is on.
  bit          stand_in     = 0;

  assign floor_start = floor_pulse || floor_hold ||
                       (stand_in && start === 1'b1 &&
                        floor_used(int'(shot_period), int'(trig_delay), dtsp_pkg::CODE_LENGTH));

  dtsp_regfile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .ring_rst_n   (ring_rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ack          (ack),
    .ack_refused  (ack_refused),
    .ack_data     (ack_data),
    .busy         (busy),
    .acquire      (acquire),
    .decode       (decode),
    .profile_done (profile_done),
    .profile_cut  (profile_cut),
    .floor_start  (floor_start),
    .start        (start),
    .shot_period  (shot_period),
    .trig_delay   (trig_delay),
    .shot_groups  (shot_groups),
    .dark_as      (dark_as),
    .dark_st      (dark_st),
    .atten        (atten),
    .gamma        (gamma),
    .cal_req      (cal_req),
    .cal_write    (cal_write),
    .cal_fill     (cal_fill),
    .cal_word     (cal_word),
    .cal_wdata    (cal_wdata),
    .cal_ack      (cal_ack),
    .cal_rdata    (64'h0)
  );

  always @(posedge clk)
    cal_ack <= cal_req === 1'b1;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(SKEW);
  endtask

  // Event pulses for one edge. An edge is named by the value that cycle
  // holds just after it, and a pulse meant for edge N is driven after N - 1.
  typedef struct {
    longint edge_number;
    bit     floor;
    bit     done;
    bit     cut;
  } pulse_t;

  localparam pulse_t NO_PULSE = '{-1, 0, 0, 0};

  function automatic void drive_pulse(pulse_t pulse);
    bit due = (cycle + 1 == pulse.edge_number);
    floor_pulse  = due && pulse.floor;
    profile_done = due && pulse.done;
    profile_cut  = due && pulse.cut;
  endfunction

  longint request_cycle = 0;
  longint ack_cycle     = 0;

  // One four-phase handshake as the ring node runs it. The pulse edge is
  // given relative to the cycle in which req rises.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output bit refused, output logic [31:0] value,
                        input pulse_t pulse = NO_PULSE, input int pulse_after = 0);
    int waited = 0;
    next_cycle();
    req_write     = write;
    req_addr      = addr;
    req_data      = data;
    req           = 1'b1;
    request_cycle = cycle;
    if (pulse.edge_number < 0)
      pulse.edge_number = -1;
    else
      pulse.edge_number = request_cycle + pulse_after;
    drive_pulse(pulse);
    while (ack !== 1'b1 && waited < ACK_LIMIT) begin
      next_cycle();
      drive_pulse(pulse);
      waited++;
    end
    if (ack !== 1'b1) begin
      fail($sformatf("no ack for %s of address %h", write ? "write" : "read", addr));
      req = 1'b0;
      return;
    end
    ack_cycle = cycle;
    refused   = ack_refused;
    value     = ack_data;
    req       = 1'b0;
    waited    = 0;
    while ((ack !== 1'b0 || cycle < pulse.edge_number) && waited < ACK_LIMIT) begin
      next_cycle();
      drive_pulse(pulse);
      waited++;
    end
    if (ack !== 1'b0)
      fail("ack did not fall");
    drive_pulse(NO_PULSE);
  endtask

  task automatic write_status(logic [31:0] data, input pulse_t pulse = NO_PULSE,
                              input int pulse_after = 0);
    bit          refused;
    logic [31:0] value;
    access(1'b1, ADDR_STATUS, data, refused, value, pulse, pulse_after);
    if (refused)
      fail($sformatf("STATUS write %h refused", data));
  endtask

  task automatic expect_status(logic [31:0] expected, string where);
    bit          refused;
    logic [31:0] value;
    access(1'b0, ADDR_STATUS, 32'h0, refused, value);
    if (refused || value !== expected)
      fail($sformatf("STATUS %h %s, expected %h", value, where, expected));
  endtask

  task automatic pulse_alone(pulse_t pulse);
    next_cycle();
    pulse.edge_number = cycle + 1;
    drive_pulse(pulse);
    next_cycle();
    drive_pulse(NO_PULSE);
  endtask

  task automatic write_setting(logic [15:0] addr, logic [31:0] data);
    bit          refused;
    logic [31:0] value;
    access(1'b1, addr, data, refused, value);
    if (refused)
      fail($sformatf("write of %h to address %h refused", data, addr));
  endtask

  task automatic expect_setting(logic [15:0] addr, logic [31:0] expected);
    bit          refused;
    logic [31:0] value;
    access(1'b0, addr, 32'h0, refused, value);
    if (refused || value !== expected)
      fail($sformatf("address %h reads %h, expected %h", addr, value, expected));
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  localparam logic [31:0] FLOOR = 32'h1 << STATUS_FLOOR_USED;
  localparam logic [31:0] DONE  = 32'h1 << STATUS_DONE;
  localparam logic [31:0] CUT   = 32'h1 << STATUS_PROFILE_CUT;

  int same_edge_steps = 0;

  task automatic plain_cases();
    pulse_t floor_only = '{0, 1, 0, 0};
    pulse_t all_events = '{0, 1, 1, 1};

    expect_status(32'h0, "after reset");

    // Set, write 0, writes of other bits, write 1
    pulse_alone(floor_only);
    expect_status(FLOOR, "after the set input");
    write_status(32'h0);
    expect_status(FLOOR, "after writing 0");
    write_status(32'h0000_0F0F);
    expect_status(FLOOR, "after writing bits 11 to 8 and 3 to 0");
    write_status(~FLOOR);
    expect_status(FLOOR, "after writing every bit but bit 12");
    write_status(FLOOR);
    expect_status(32'h0, "after writing 1 to bit 12");

    // Bit 12 next to DONE and PROFILE_CUT
    pulse_alone(all_events);
    expect_status(FLOOR | DONE | CUT, "after three events");
    write_status(FLOOR);
    expect_status(DONE | CUT, "after clearing bit 12 alone");
    pulse_alone(floor_only);
    write_status(DONE | CUT);
    expect_status(FLOOR, "after clearing DONE and PROFILE_CUT");

    // A set input held through the clearing write wins at every edge.
    next_cycle();
    floor_hold = 1'b1;
    write_status(FLOOR);
    floor_hold = 1'b0;
    expect_status(FLOOR, "after a clear against a held set input");
    write_status(FLOOR);
    expect_status(32'h0, "after the set input fell");

    // Phase inputs read beside the flag
    pulse_alone(floor_only);
    busy    = 1'b1;
    acquire = 1'b1;
    expect_status(FLOOR | 32'h3, "with BUSY and ACQUIRE");
    busy    = 1'b0;
    acquire = 1'b0;

    // A ring reset alone keeps the flag, a core reset clears it.
    next_cycle();
    ring_rst_n = 1'b0;
    repeat (8)
      next_cycle();
    ring_rst_n = 1'b1;
    repeat (4)
      next_cycle();
    expect_status(FLOOR, "after a ring reset");
    rst_n = 1'b0;
    repeat (4)
      next_cycle();
    rst_n = 1'b1;
    repeat (4)
      next_cycle();
    expect_status(32'h0, "after a core reset");
  endtask

  // START with the sequencer stand-in: a START that starts sets the flag
  // from its copies, an ignored one leaves it.
  task automatic start_cases();
    int floor_value = period_floor(0, dtsp_pkg::CODE_LENGTH);
    stand_in = 1;
    write_setting(ADDR_TRIG_DELAY, 32'h0);
    write_setting(ADDR_SHOT_PERIOD, floor_value + 1);
    write_setting(ADDR_CONTROL, CONTROL_START);
    expect_status(32'h0, "after START above the floor");
    write_setting(ADDR_SHOT_PERIOD, floor_value);
    write_setting(ADDR_CONTROL, CONTROL_START);
    expect_status(FLOOR, "after START at the floor");
    write_status(FLOOR);
    busy = 1'b1;
    write_setting(ADDR_SHOT_PERIOD, 32'h0);
    write_setting(ADDR_CONTROL, CONTROL_START);
    expect_status((32'h1 << STATUS_START_IGNORED) | 32'h1, "after START while BUSY");
    busy = 1'b0;
    expect_setting(ADDR_SHOT_PERIOD, 32'h0);
    expect_setting(ADDR_TRIG_DELAY, 32'h0);
    write_status(STATUS_STICKY);
    expect_status(32'h0, "after clearing every sticky bit");
    stand_in = 0;
  endtask

  // The set input, DONE and PROFILE_CUT pulse at one edge near the edge of a
  // STATUS write that clears all three. The clear acts at the edge at which
  // ack rises, so from that edge on the bits must stay set. The three bits
  // must agree at every step, because they share one rule.
  task automatic same_edge_cases();
    pulse_t      events = '{0, 1, 1, 1};
    int          ack_delay;
    int          shift;
    bit          refused;
    logic [31:0] value;
    logic [31:0] expected;

    access(1'b0, ADDR_STATUS, 32'h0, refused, value);
    ack_delay = int'(ack_cycle - request_cycle);
    note($sformatf("ack rises at the %0dth edge after req", ack_delay));
    if (ack_delay + FIRST_SHIFT < 1)
      fail($sformatf("ack after only %0d edges leaves no room before the clear", ack_delay));

    for (shift = FIRST_SHIFT; shift <= LAST_SHIFT; shift++) begin
      write_status(FLOOR | DONE | CUT, events, ack_delay + shift);
      if (ack_cycle - request_cycle != ack_delay)
        fail($sformatf("ack moved to edge %0d", ack_cycle - request_cycle));
      expected = (shift >= 0) ? (FLOOR | DONE | CUT) : 32'h0;
      expect_status(expected, $sformatf("with the events %0d edges from the clearing edge", shift));
      if (shift == 0)
        same_edge_steps++;
      write_status(STATUS_STICKY);
      expect_status(32'h0, "after clearing the step");
    end
  endtask

  // ===========================================================================
  // Run and verdict
  // ===========================================================================

  initial begin
    test_name = "regfile";
    #(200000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (4)
      @(posedge clk);
    #(SKEW);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (4)
      next_cycle();
    plain_cases();
    start_cases();
    same_edge_cases();
    if (same_edge_steps != 1)
      fail("the same-edge step did not run");
    $display("SUMMARY %0d errors in %0.1f us simulated", errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
