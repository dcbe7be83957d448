// ============================================================================
// dtsp_golay_corr.sv
// Fast Golay correlator, one bin per clock
// ============================================================================

module dtsp_golay_corr #(
  parameter int CODE_LENGTH = dtsp_pkg::CODE_LENGTH
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               clear,
  input  logic               code_sel,

  input  logic               trace_valid,
  input  logic               trace_last,
  input  logic signed [31:0] trace_value,

  output logic               corr_valid,
  output logic signed [37:0] corr_data
);

  localparam int STAGES       = $clog2(CODE_LENGTH);
  localparam int IN_WIDTH     = 32;
  localparam int OUT_WIDTH    = IN_WIDTH + STAGES;
  localparam int FLUSH_WIDTH  = STAGES;

  logic                   clk_pass;
  logic [FLUSH_WIDTH-1:0] flush_count;
  logic [STAGES-1:0]      stage_valid;

  // --------------------------------------------------------------------------
  // Pass clock
  // --------------------------------------------------------------------------

  // The data path runs from the edge after decode_start's register until
  // the last output of the pass has left. Between passes every register
  // holds zero, which is also what a free-running clock would shift in, so
  // the stopped clock changes no output. The clock also runs in reset, so
  // that a simulation whose reset is low from time zero clocks each flop
  // into its reset state, and stops on the first edge after the release.
  logic pass_active;
  logic drained;

  assign drained = !trace_valid && flush_count == '0 && stage_valid == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b1;
    end else if (clear) begin
      pass_active <= 1'b1;
    end else if (drained) begin
      pass_active <= 1'b0;
    end
  end

  dtsp_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (pass_active),
    .test_en (test_en),
    .gclk    (clk_pass)
  );

  // Checked in functional mode only, since scan shift scrambles the state
  assert property (@(posedge clk) disable iff (!rst_n || test_en)
                   !pass_active |-> !trace_valid && trace_value == '0 && !corr_valid && corr_data == '0);

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // L-1 zero inputs follow the last bin, so the tail of the correlation
  // comes out and every delay line ends the pass empty. The input is zero
  // outside decode, so the data path needs no clear of its own.

  logic                   input_valid;

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (clear) begin
      flush_count <= '0;
    end else if (trace_last) begin
      flush_count <= FLUSH_WIDTH'(CODE_LENGTH - 1);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign input_valid = trace_valid | (flush_count != '0);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], input_valid};
    end
  end

  assign corr_valid = stage_valid[STAGES-1];

  // --------------------------------------------------------------------------
  // Add-subtract stages
  // --------------------------------------------------------------------------

  // Stage s delays x by L >> s and forms x + y and x - y, one bit wider than
  // its inputs. Taps are sign-extended to the output width for wiring only.

  logic signed [OUT_WIDTH-1:0] x_tap [STAGES];
  logic signed [OUT_WIDTH-1:0] y_tap [STAGES];

  assign x_tap[0] = OUT_WIDTH'(trace_value);
  assign y_tap[0] = OUT_WIDTH'(trace_value);

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int DELAY       = CODE_LENGTH >> s;
    localparam int STAGE_WIDTH = IN_WIDTH + s - 1;

    logic signed [STAGE_WIDTH-1:0] x_in;
    logic signed [STAGE_WIDTH-1:0] y_in;
    logic signed [STAGE_WIDTH-1:0] delay_line [DELAY];
    logic signed [STAGE_WIDTH-1:0] x_delayed;

    assign x_in      = x_tap[s-1][STAGE_WIDTH-1:0];
    assign y_in      = y_tap[s-1][STAGE_WIDTH-1:0];
    assign x_delayed = delay_line[DELAY-1];

    always_ff @(posedge clk_pass or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DELAY; i++) begin
          delay_line[i] <= '0;
        end
      end else begin
        delay_line[0] <= x_in;
        for (int i = 1; i < DELAY; i++) begin
          delay_line[i] <= delay_line[i-1];
        end
      end
    end

    if (s < STAGES) begin : g_inner
      logic signed [STAGE_WIDTH:0] x_value;
      logic signed [STAGE_WIDTH:0] y_value;

      always_ff @(posedge clk_pass or negedge rst_n) begin
        if (!rst_n) begin
          x_value <= '0;
          y_value <= '0;
        end else begin
          x_value <= (STAGE_WIDTH+1)'(x_delayed) + (STAGE_WIDTH+1)'(y_in);
          y_value <= (STAGE_WIDTH+1)'(x_delayed) - (STAGE_WIDTH+1)'(y_in);
        end
      end

      assign x_tap[s] = OUT_WIDTH'(x_value);
      assign y_tap[s] = OUT_WIDTH'(y_value);
    end else begin : g_last
      // The last stage forms only the output that code_sel picks
      logic signed [STAGE_WIDTH:0] addend;
      logic signed [STAGE_WIDTH:0] last_value;

      assign addend = code_sel ? ~(STAGE_WIDTH+1)'(y_in) : (STAGE_WIDTH+1)'(y_in);

      always_ff @(posedge clk_pass or negedge rst_n) begin
        if (!rst_n) begin
          last_value <= '0;
        end else begin
          last_value <= (STAGE_WIDTH+1)'(x_delayed) + addend + (STAGE_WIDTH+1)'(code_sel);
        end
      end

      assign corr_data = 38'(last_value);
    end
  end

endmodule
