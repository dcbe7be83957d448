// ============================================================================
// local_gate_check.sv
// Local gated clocks held still while their unit idles
// ============================================================================

`timescale 1ns/1ps

module local_gate_check #(
  parameter string GATE          = "",
  parameter int    ALLOWED_EDGES = 1,
  parameter int    BUSY_TAIL     = 0
) (
  input logic clk,
  input logic gated_clk,
  input logic rst_n,
  input logic test_en,
  input logic busy
);

  longint parent_edges = 0;
  longint gated_edges  = 0;
  longint idle_edges   = 0;
  longint tail_edges   = 0;
  longint late_edges   = 0;
  int     quiet        = 0;
  int     idle_run     = 0;
  bit     reported     = 0;

  // --------------------------------------------------------------------------
  // Idle run
  // --------------------------------------------------------------------------

  // Every signal that busy is formed from comes from a flop on the parent
  // clock or on a gated copy of it, so it is sampled at the falling edge and
  // idle_run then holds for the next rising edge. An unknown busy, reset or
  // test enable counts as work, so that nothing is judged before the reset
  // has acted. The unit counts as idle only after BUSY_TAIL more quiet
  // cycles.
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || test_en !== 1'b0 || busy !== 1'b0)
      quiet = 0;
    else if (quiet < BUSY_TAIL + ALLOWED_EDGES + 1)
      quiet++;
    idle_run = (quiet > BUSY_TAIL) ? quiet - BUSY_TAIL : 0;
    if (idle_run == 0)
      reported = 0;
  end

  always @(posedge clk) begin
    parent_edges++;
    if (idle_run > 0)
      idle_edges++;
  end

  // --------------------------------------------------------------------------
  // Gated edges
  // --------------------------------------------------------------------------

  // One error is raised for each idle run that the clock outlives, and
  // every late edge is counted.
  always @(posedge gated_clk) begin
    gated_edges++;
    if (idle_run > 0 && rst_n === 1'b1 && test_en === 1'b0) begin
      if (idle_run <= ALLOWED_EDGES) begin
        tail_edges++;
      end
      else begin
        late_edges++;
        if (!reported)
          $error("%s of %m rose %0d edges into an idle run, where %0d are allowed",
                 GATE, idle_run, ALLOWED_EDGES);
        reported = 1;
      end
    end
  end

  final
    $display("GATES %m %s gated_edges %0d parent_edges %0d idle_edges %0d tail_edges %0d late_edges %0d",
             GATE, gated_edges, parent_edges, idle_edges, tail_edges, late_edges);

endmodule
