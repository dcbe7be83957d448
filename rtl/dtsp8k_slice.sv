// ============================================================================
// dtsp8k_slice.sv
// Slice of the 8,192-bin design
// ============================================================================

module dtsp8k_slice #(
  parameter int CODE_LENGTH = dtsp_pkg::CODE_LENGTH
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        region_en,
  input  logic        code_sel,

  input  logic        acq_valid,
  input  logic        acq_first,
  input  logic        acq_code,
  input  logic        acq_comp,
  input  logic        acq_init,
  input  logic [15:0] acq_data,

  input  logic        dec_start,
  output logic        corr_valid,
  output logic [37:0] corr_data,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // The level follows dtsp_slice line for line at 8,192 bins. Each level is
  // hardened without a parameter override, so a change to one is made to both.
  localparam int BINS = 8192;

  // --------------------------------------------------------------------------
  // Region clock
  // --------------------------------------------------------------------------

  logic clk_region;

  dtsp_clock_gate u_region_gate (
    .clk     (clk_core),
    .enable  (region_en),
    .test_en (test_mode),
    .gclk    (clk_region)
  );

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        code_sel_q;
  logic        acq_valid_q;
  logic        acq_first_q;
  logic        acq_code_q;
  logic        acq_comp_q;
  logic        acq_init_q;
  logic [15:0] acq_data_q;
  logic        dec_start_q;

  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code_sel_q  <= 1'b0;
      acq_valid_q <= 1'b0;
      acq_first_q <= 1'b0;
      acq_code_q  <= 1'b0;
      acq_comp_q  <= 1'b0;
      acq_init_q  <= 1'b0;
      dec_start_q <= 1'b0;
    end else begin
      code_sel_q  <= code_sel;
      acq_valid_q <= acq_valid;
      acq_first_q <= acq_first;
      acq_code_q  <= acq_code;
      acq_comp_q  <= acq_comp;
      acq_init_q  <= acq_init;
      dec_start_q <= dec_start;
    end
  end

  always_ff @(posedge clk_region) begin
    acq_data_q <= acq_data;
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  // Shots of the other code pass by untouched
  logic own_bin;

  assign own_bin = acq_valid_q & (acq_code_q == code_sel_q);

  logic               trace_valid;
  logic               trace_last;
  logic signed [31:0] trace_value;

  dtsp_accumulator #(
    .BINS (BINS)
  ) u_accumulator (
    .clk          (clk_region),
    .rst_n        (rst_core_n),
    .bin_valid    (own_bin),
    .bin_first    (acq_first_q),
    .bin_subtract (acq_comp_q),
    .bin_init     (acq_init_q),
    .bin_value    (acq_data_q),
    .decode_start (dec_start_q),
    .scan_en      (scan_en),
    .trace_valid  (trace_valid),
    .trace_last   (trace_last),
    .trace_value  (trace_value)
  );

  // --------------------------------------------------------------------------
  // Correlation
  // --------------------------------------------------------------------------

  dtsp_golay_corr #(
    .CODE_LENGTH (CODE_LENGTH)
  ) u_golay_corr (
    .clk         (clk_region),
    .rst_n       (rst_core_n),
    .test_en     (test_mode),
    .clear       (dec_start_q),
    .code_sel    (code_sel_q),
    .trace_valid (trace_valid),
    .trace_last  (trace_last),
    .trace_value (trace_value),
    .corr_valid  (corr_valid),
    .corr_data   (corr_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = 4'b0000;

endmodule
