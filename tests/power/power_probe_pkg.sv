// ============================================================================
// power_probe_pkg.sv
// Snapshot event shared by the power probes
// ============================================================================

`timescale 1ns/1ps

package power_probe_pkg;

  // Every probe prints its counts on each snapshot, under the label that
  // the marks set just before the event.
  event  snapshot;
  string snapshot_label = "";

  // A snapshot is taken 2 ps after its mark, once the probes have counted
  // the values that settle 1 ps after each change. Events at the mark
  // itself are then inside the window that ends there, as they are for the
  // activity that sign-off counts.
  localparam realtime SETTLE_NS   = 0.001;
  localparam realtime SNAPSHOT_NS = 0.002;

  task automatic take_snapshot(string label);
    snapshot_label = label;
    -> snapshot;
  endtask

endpackage
