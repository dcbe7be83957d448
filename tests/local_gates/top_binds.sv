// ============================================================================
// top_binds.sv
// Idle checks of the sequencer and transport gates
// ============================================================================

// Sequencer counters, idle in the idle phase without START
bind dtsp_sequencer local_gate_check #(
  .GATE          ("clk_count"),
  .ALLOWED_EDGES (1)
) u_count_gate_check (
  .clk       (clk),
  .gated_clk (clk_count),
  .rst_n     (rst_n),
  .test_en   (test_mode),
  .busy      (start || phase != PHASE_IDLE)
);

// Bin transport, idle from the second cycle without a bin
bind dtsp_top local_gate_check #(
  .GATE          ("clk_transport"),
  .ALLOWED_EDGES (1),
  .BUSY_TAIL     (1)
) u_transport_gate_check (
  .clk       (clk_core),
  .gated_clk (clk_transport),
  .rst_n     (core_rst_n),
  .test_en   (test_mode),
  .busy      (bin_valid)
);
