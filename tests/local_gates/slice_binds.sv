// ============================================================================
// slice_binds.sv
// Idle check of the correlator's pass gate
// ============================================================================

// Idle once drained and not cleared
bind dtsp_golay_corr local_gate_check #(
  .GATE          ("clk_pass"),
  .ALLOWED_EDGES (2)
) u_pass_gate_check (
  .clk       (clk),
  .gated_clk (clk_pass),
  .rst_n     (rst_n),
  .test_en   (test_en),
  .busy      (trace_valid || flush_count != '0 || stage_valid != '0 || clear)
);
