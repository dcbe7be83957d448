// ============================================================================
// dtsp_conditioner.sv
// ADC input registers, dark subtraction and pair sums
// ============================================================================

module dtsp_conditioner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [27:0]        adc_as_data,
  input  logic [27:0]        adc_st_data,
  input  logic [13:0]        dark_as,
  input  logic [13:0]        dark_st,

  input  logic               window_valid,
  input  logic               window_first,
  input  logic               window_code,
  input  logic               window_comp,
  input  logic               window_init,

  output logic               bin_valid,
  output logic               bin_first,
  output logic               bin_code,
  output logic               bin_comp,
  output logic               bin_init,
  output logic signed [15:0] bin_as,
  output logic signed [15:0] bin_st
);

  // ==========================================================================
  // Local clock gate
  // ==========================================================================

  // Open while a marker is at the input or still in the pipeline, so the
  // last bin and the falling markers both pass before the clock stops. It
  // also runs in reset, so that a simulation whose reset level is present
  // from time zero still clocks the markers into their reset state.
  logic input_valid;
  logic dark_valid;
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || window_valid || input_valid || dark_valid || bin_valid;

  dtsp_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [13:0] input_as_0;
  logic [13:0] input_as_1;
  logic [13:0] input_st_0;
  logic [13:0] input_st_1;
  logic        input_first;
  logic        input_code;
  logic        input_comp;
  logic        input_init;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_code  <= 1'b0;
      input_comp  <= 1'b0;
      input_init  <= 1'b0;
    end
    else begin
      input_valid <= window_valid;
      input_first <= window_first;
      input_code  <= window_code;
      input_comp  <= window_comp;
      input_init  <= window_init;
    end
  end

  always_ff @(posedge gclk) begin
    input_as_0 <= adc_as_data[13:0];
    input_as_1 <= adc_as_data[27:14];
    input_st_0 <= adc_st_data[13:0];
    input_st_1 <= adc_st_data[27:14];
  end

  // ==========================================================================
  // Dark subtraction
  // ==========================================================================

  logic signed [14:0] dark_as_0;
  logic signed [14:0] dark_as_1;
  logic signed [14:0] dark_st_0;
  logic signed [14:0] dark_st_1;
  logic               dark_first;
  logic               dark_code;
  logic               dark_comp;
  logic               dark_init;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dark_valid <= 1'b0;
      dark_first <= 1'b0;
      dark_code  <= 1'b0;
      dark_comp  <= 1'b0;
      dark_init  <= 1'b0;
    end
    else begin
      dark_valid <= input_valid;
      dark_first <= input_first;
      dark_code  <= input_code;
      dark_comp  <= input_comp;
      dark_init  <= input_init;
    end
  end

  always_ff @(posedge gclk) begin
    dark_as_0 <= $signed({1'b0, input_as_0}) - $signed({1'b0, dark_as});
    dark_as_1 <= $signed({1'b0, input_as_1}) - $signed({1'b0, dark_as});
    dark_st_0 <= $signed({1'b0, input_st_0}) - $signed({1'b0, dark_st});
    dark_st_1 <= $signed({1'b0, input_st_1}) - $signed({1'b0, dark_st});
  end

  // ==========================================================================
  // Pair sum
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_code  <= 1'b0;
      bin_comp  <= 1'b0;
      bin_init  <= 1'b0;
    end
    else begin
      bin_valid <= dark_valid;
      bin_first <= dark_first;
      bin_code  <= dark_code;
      bin_comp  <= dark_comp;
      bin_init  <= dark_init;
    end
  end

  always_ff @(posedge gclk) begin
    bin_as <= {dark_as_0[14], dark_as_0} + {dark_as_1[14], dark_as_1};
    bin_st <= {dark_st_0[14], dark_st_0} + {dark_st_1[14], dark_st_1};
  end

endmodule
