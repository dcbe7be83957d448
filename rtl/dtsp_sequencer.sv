// ============================================================================
// dtsp_sequencer.sv
// Shot timing, laser outputs and region enables
// ============================================================================

module dtsp_sequencer #(
  parameter int CODE_LENGTH = dtsp_pkg::CODE_LENGTH,
  parameter int BINS        = 16384
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic [19:0] shot_period,
  input  logic [9:0]  trig_delay,
  input  logic [13:0] shot_groups,
  input  logic        solve_hold,
  input  logic        fifo_room,
  input  logic        profile_done,

  output logic        laser_trig,
  output logic        laser_code,

  output logic        window_valid,
  output logic        window_first,
  output logic        window_code,
  output logic        window_comp,
  output logic        window_init,

  output logic [3:0]  slice_enable,
  output logic        solve_enable,
  output logic        dec_start,
  output logic        floor_start,

  output logic        busy,
  output logic        acquire,
  output logic        decode
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // A shot opens its slices' region LEAD cycles ahead of the trigger and
  // closes it TAIL cycles after the last bin at the ADC port, which covers
  // the four-edge transport and the slice's own write latency. DRAIN runs
  // from the last bin of the last shot to dec_start. FIBER_BINS is the
  // round trip of the longest fiber, 20 km or 10 km, in bins of 1.2 m.
  localparam int CODE_BITS    = $clog2(CODE_LENGTH);
  localparam int BIN_BITS     = $clog2(BINS);
  localparam int LEAD         = 8;
  localparam int TAIL         = 24;
  localparam int DRAIN        = 12;
  localparam int FIBER_BINS   = (BINS == 16384) ? 16667 : 8334;
  localparam int FLOOR_MARGIN = 32;

  // Laser bits, bit k sent k + 1 cycles after the trigger. The 32-bit codes
  // are the first halves of the 64-bit ones.
  localparam logic [63:0] CODE_A_BITS = 64'h4748_47b7_b8b7_47b7;
  localparam logic [63:0] CODE_B_BITS = 64'hede2_ed1d_121d_ed1d;

  localparam logic [CODE_LENGTH-1:0] CODE_A = CODE_A_BITS[CODE_LENGTH-1:0];
  localparam logic [CODE_LENGTH-1:0] CODE_B = CODE_B_BITS[CODE_LENGTH-1:0];

  typedef enum logic [1:0] {
    PHASE_IDLE    = 2'd0,
    PHASE_ACQUIRE = 2'd1,
    PHASE_DRAIN   = 2'd2,
    PHASE_DECODE  = 2'd3
  } phase_t;

  // ==========================================================================
  // State
  // ==========================================================================

  phase_t                  phase;
  logic [19:0]             period_last;
  logic [10:0]             window_start;
  logic [12:0]             groups_last;
  logic [19:0]             shot_cycle;
  logic [1:0]              shot_type;
  logic [12:0]             group_index;
  logic                    shot_enable;
  logic [4:0]              tail_count;
  logic [BIN_BITS-1:0]     bin_count;
  logic [3:0]              drain_count;
  logic [3:0]              slice_flop;
  logic                    solve_flop;
  logic                    stall_n;

  logic                    start_accept;
  logic                    shot_end;
  logic                    last_shot;
  logic                    window_open;
  logic                    window_end;
  logic                    code_window;
  logic [CODE_BITS-1:0]    code_index;
  logic                    code_bit;
  logic [20:0]             period_floor;
  logic                    period_low;
  logic [13:0]             groups_clamped;

  assign start_accept = start && (phase == PHASE_IDLE);
  assign last_shot    = (shot_type == 2'd3) && (group_index == groups_last);
  assign shot_end     = (phase == PHASE_ACQUIRE) && (shot_cycle == period_last) && !last_shot;
  assign window_open  = (phase == PHASE_ACQUIRE) && (shot_cycle == {9'd0, window_start});
  assign window_end   = window_valid && (bin_count == BIN_BITS'(BINS - 1));

  // ==========================================================================
  // Count clock
  // ==========================================================================

  // Settings, counters, bin markers and the phase hold still in the idle
  // phase, so their clock stops there and comes back on the edge that takes
  // START. The region enables, the stall flag and the laser outputs stay on
  // the free-running clock. The clock also runs in reset, so that a
  // simulation whose reset is low from time zero clocks each flop into its
  // reset state.
  logic count_enable;
  logic clk_count;

  assign count_enable = !rst_n || start || (phase != PHASE_IDLE);

  dtsp_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .test_en (test_mode),
    .gclk    (clk_count)
  );

  // ==========================================================================
  // Settings taken at START
  // ==========================================================================

  // Peff = max(SHOT_PERIOD, TD + FIBER_BINS + L + 32), stored as Peff - 1
  assign period_floor   = 21'(trig_delay) + 21'(FIBER_BINS + CODE_LENGTH + FLOOR_MARGIN);
  assign period_low     = !({1'b0, shot_period} > period_floor);
  assign floor_start    = start_accept && period_low;
  assign groups_clamped = (shot_groups == 14'd0)    ? 14'd1 :
                          (shot_groups > 14'd8192)  ? 14'd8192 :
                          shot_groups;

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      period_last  <= '0;
      window_start <= '0;
      groups_last  <= '0;
    end
    else if (start_accept) begin
      if (period_low)
        period_last <= period_floor[19:0] - 20'd1;
      else
        period_last <= shot_period - 20'd1;
      window_start <= 11'(trig_delay) + 11'(LEAD - 1);
      groups_last  <= 13'(groups_clamped - 14'd1);
    end
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      drain_count  <= '0;
      dec_start    <= 1'b0;
    end
    else begin
      dec_start    <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start_accept)
            phase <= PHASE_ACQUIRE;
        end
        PHASE_ACQUIRE: begin
          if (window_end && last_shot) begin
            phase       <= PHASE_DRAIN;
            drain_count <= '0;
          end
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN - 1)) begin
            phase     <= PHASE_DECODE;
            dec_start <= 1'b1;
          end
        end
        PHASE_DECODE: begin
          if (profile_done)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Shot counters
  // ==========================================================================

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      shot_cycle  <= '0;
      shot_type   <= '0;
      group_index <= '0;
      shot_enable <= 1'b0;
      tail_count  <= '0;
    end
    else begin
      if (start_accept) begin
        shot_cycle  <= '0;
        shot_type   <= '0;
        group_index <= '0;
      end
      else if (shot_end) begin
        shot_cycle <= '0;
        shot_type  <= shot_type + 2'd1;
        if (shot_type == 2'd3)
          group_index <= group_index + 13'd1;
      end
      else if (phase == PHASE_ACQUIRE) begin
        shot_cycle <= shot_cycle + 20'd1;
      end

      if (window_end)
        tail_count <= 5'(TAIL);
      else if (tail_count != 5'd0)
        tail_count <= tail_count - 5'd1;

      if (start_accept || shot_end)
        shot_enable <= 1'b1;
      else if (tail_count == 5'd1 || phase != PHASE_ACQUIRE)
        shot_enable <= 1'b0;
    end
  end

  // ==========================================================================
  // Laser outputs
  // ==========================================================================

  assign code_window = (phase == PHASE_ACQUIRE) &&
                       (shot_cycle >= 20'(LEAD)) &&
                       (shot_cycle <  20'(LEAD + CODE_LENGTH));
  assign code_index  = shot_cycle[CODE_BITS-1:0] - CODE_BITS'(LEAD);
  assign code_bit    = shot_type[1] ? CODE_B[code_index] : CODE_A[code_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      laser_trig <= 1'b0;
      laser_code <= 1'b0;
    end
    else begin
      laser_trig <= (phase == PHASE_ACQUIRE) && (shot_cycle == 20'(LEAD - 1));
      laser_code <= code_window && (code_bit ^ shot_type[0]);
    end
  end

  // ==========================================================================
  // Bin window markers
  // ==========================================================================

  // The markers are high in the cycles that carry bins 0 to BINS-1 at the ADC
  // port, so the conditioner registers them together with the samples.
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_code  <= 1'b0;
      window_comp  <= 1'b0;
      window_init  <= 1'b0;
      bin_count    <= '0;
    end
    else begin
      window_first <= window_open;
      if (window_open) begin
        window_valid <= 1'b1;
        window_code  <= shot_type[1];
        window_comp  <= shot_type[0];
        window_init  <= (group_index == 13'd0) && !shot_type[0];
        bin_count    <= '0;
      end
      else if (window_end) begin
        window_valid <= 1'b0;
      end
      else if (window_valid) begin
        bin_count <= bin_count + BIN_BITS'(1);
      end
    end
  end

  // ==========================================================================
  // Region enables and stall
  // ==========================================================================

  // Slice i takes code i[0]. The drain keeps every slice and the solve
  // region clocked from the last bin until dec_start.
  //
  // The stall flag follows the FIFO flag only in the decode phase. Words
  // left from the previous profile can hold the FIFO above its almost-full
  // level through the next acquisition, and a stall there would freeze the
  // slices while the bin transport keeps moving. The flag is low no earlier
  // than the cycle after dec_start, so dec_start always meets a live edge.
  // Its register adds one edge to the FIFO's stall latency.
  //
  // Every region runs in reset, so that a simulation whose reset level is
  // present from time zero still clocks each gated flop into its reset
  // state. The enables fall on the first edge after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_flop <= '1;
      solve_flop <= 1'b1;
      stall_n    <= 1'b1;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        slice_flop[i] <= (phase == PHASE_DRAIN) || (phase == PHASE_DECODE) ||
                         ((phase == PHASE_ACQUIRE) && shot_enable && (shot_type[1] == i[0]));
      end
      solve_flop <= (phase == PHASE_DRAIN) || (phase == PHASE_DECODE) || solve_hold;
      stall_n    <= fifo_room || (phase != PHASE_DECODE);
    end
  end

  // One AND per region ahead of its clock gate
  assign slice_enable[0] = slice_flop[0] & stall_n;
  assign slice_enable[1] = slice_flop[1] & stall_n;
  assign slice_enable[2] = slice_flop[2] & stall_n;
  assign slice_enable[3] = slice_flop[3] & stall_n;
  assign solve_enable    = solve_flop & stall_n;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy    = (phase != PHASE_IDLE);
  assign acquire = (phase == PHASE_ACQUIRE);
  assign decode  = (phase == PHASE_DRAIN) || (phase == PHASE_DECODE);

endmodule
