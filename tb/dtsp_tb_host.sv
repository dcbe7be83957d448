// =============================================================================
// dtsp_tb_host.sv       Host stream sink and word checker
// =============================================================================

`timescale 1ns/1ps

module dtsp_tb_host
  import dtsp_tb_pkg::*;
(
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        rst_core_n,
  input  longint      core_cycle,
  input  logic [31:0] host_data,
  input  logic        host_valid,
  input  logic        host_last,
  output logic        host_ready,
  input  int          acquisitions
);

  localparam real SKEW = 2.0;

  // host_valid falls within three clk_host cycles of a core reset.
  localparam int CORE_RESET_EDGES = 3;

  typedef enum { READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_STRETCH } ready_mode_t;

  bit          checking         = 0;
  ready_mode_t ready_mode       = READY_ALWAYS;
  int          ready_percent    = 100;
  int          stretch_low_max  = 1;
  int          stretch_high_max = 1;
  int          stretch_left     = 0;
  bit          stretch_level    = 0;
  int          hold_after       = -1;

  // Profile whose words are due, and the one started behind it
  dtsp_case    current;
  dtsp_case    next;
  bit          armed              = 0;
  bit          next_armed         = 0;
  int          armed_acquisitions = 0;
  int          next_acquisitions  = 0;
  int          index              = 0;
  int          profiles_done      = 0;
  int          profiles_cut       = 0;

  // Words that crossed before a core reset may still be taken.
  bit          core_flush         = 0;
  int          core_reset_edges   = 1000;

  bit          previous_valid     = 0;
  bit          previous_ready     = 0;
  logic [31:0] previous_data      = '0;
  logic        previous_last      = 0;

  longint      edge_core          = 0;
  bit          accept_pending     = 0;
  longint      last_accept_core   = -1;
  longint      first_accept_core  = -1;
  int          words_checked      = 0;
  int          wait_cycles        = 0;
  int          idle_checked       = 0;
  int          quiet_errors       = 0;

  initial
    host_ready = 1;

  // ===========================================================================
  // Test sequence interface
  // ===========================================================================

  // The words may flow once the profile's acquisition has ended. A profile
  // started while the last words of another still wait follows behind them.
  function automatic void arm(dtsp_case profile_case);
    if (armed) begin
      next              = profile_case;
      next_armed        = 1;
      next_acquisitions = acquisitions;
      return;
    end
    current            = profile_case;
    armed              = 1;
    armed_acquisitions = acquisitions;
    index              = 0;
    first_accept_core  = -1;
  endfunction

  function automatic bit stream_open();
    return armed && acquisitions > armed_acquisitions;
  endfunction

  function automatic void end_profile();
    armed = 0;
    if (next_armed) begin
      current            = next;
      armed              = 1;
      armed_acquisitions = next_acquisitions;
      next_armed         = 0;
      first_accept_core  = -1;
    end
    index = 0;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  always @(negedge rst_core_n) begin
    core_flush       = stream_open();
    core_reset_edges = 0;
    armed            = 0;
    next_armed       = 0;
  end

  // A host reset drops host_valid at once, and cuts a profile whose words
  // are already flowing. One that is still acquiring stays whole.
  always @(negedge rst_host_n) begin
    #0.1;
    if (checking && host_valid !== 1'b0)
      fail("host_valid still high after rst_host_n fell");
    if (stream_open()) begin
      profiles_cut++;
      end_profile();
    end
    previous_valid = 0;
  end

  // ===========================================================================
  // Monitor and ready, once per clk_host cycle
  // ===========================================================================

  always @(posedge clk_host)
    edge_core <= core_cycle;

  always @(posedge clk_host)
    if (core_reset_edges < 1000)
      core_reset_edges <= core_reset_edges + 1;

  always begin
    @(posedge clk_host);
    #(SKEW);
    if (checking)
      monitor();
    else
      host_ready = 1'($urandom);
  end

  function automatic void quiet_error(string message);
    if (quiet_errors < 40)
      fail(message);
    quiet_errors++;
  endfunction

  function automatic bit next_ready();
    if (hold_after >= 0 && armed && index > hold_after)
      return 0;
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_TOGGLE: return !host_ready;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          stretch_left  = stretch_level ? $urandom_range(stretch_high_max, 1)
                                        : $urandom_range(stretch_low_max, 1);
        end
        stretch_left--;
        return stretch_level;
      end
    endcase
  endfunction

  function automatic void monitor();
    bit flushing = core_flush && core_reset_edges < CORE_RESET_EDGES;
    bit settling = core_reset_edges <= CORE_RESET_EDGES;

    if (!rst_host_n) begin
      if (host_valid !== 1'b0)
        quiet_error("host_valid high during host reset");
      previous_valid = 0;
      host_ready     = 1'($urandom);
      return;
    end

    if (accept_pending) begin
      last_accept_core = edge_core;
      if (first_accept_core < 0)
        first_accept_core = edge_core;
      accept_pending = 0;
    end

    // Hold rule while a word waits
    if (previous_valid && !previous_ready && !settling) begin
      if (host_valid !== 1'b1)
        quiet_error($sformatf("host_valid fell before word %0d was taken", index));
      else if (host_data !== previous_data || host_last !== previous_last)
        quiet_error($sformatf("word %0d changed from %h/%b to %h/%b while waiting", index,
                              previous_data, previous_last, host_data, host_last));
    end

    if (host_valid === 1'b1) begin
      if (!stream_open() && !flushing)
        quiet_error($sformatf("host_valid with no profile word due (data %h)", host_data));
    end else if (host_valid === 1'b0) begin
      idle_checked++;
    end else begin
      quiet_error("host_valid unknown");
    end

    host_ready = next_ready();

    if (host_valid === 1'b1 && host_ready) begin
      if (stream_open() || flushing)
        take_word();
    end else if (host_valid === 1'b1) begin
      wait_cycles++;
    end

    previous_valid = host_valid === 1'b1;
    previous_ready = host_ready;
    previous_data  = host_data;
    previous_last  = host_last;
  endfunction

  function automatic void take_word();
    logic last_expected = (index == WORDS - 1);
    if (current == null || index >= WORDS) begin
      quiet_error("word beyond the end of the profile");
      return;
    end
    if (host_data !== current.expected[index])
      quiet_error($sformatf("%s word %0d: got %h, expected %h", current.name, index, host_data,
                            current.expected[index]));
    if (host_last !== last_expected)
      quiet_error($sformatf("%s word %0d: host_last %b, expected %b", current.name, index,
                            host_last, last_expected));
    words_checked++;
    accept_pending = 1;
    index++;
    if (index == WORDS) begin
      profiles_done++;
      end_profile();
    end
  endfunction

endmodule
