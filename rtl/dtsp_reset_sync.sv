// ============================================================================
// dtsp_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module dtsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  // Scan takes the raw port so that every reset pin is controllable
  assign rst_sync_n = test_mode ? rst_n : release_second;

endmodule
