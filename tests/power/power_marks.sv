// ============================================================================
// power_marks.sv
// Count snapshots at the times named on the command line
// ============================================================================

`timescale 1ns/1ps

// A second top beside the testbench. +power_marks_ns=T1,T2,... takes a
// snapshot of every probe just after each time, in nanoseconds.
module power_marks;

  import power_probe_pkg::*;

  realtime marks[$];

  initial begin
    string text;
    string word;
    if ($value$plusargs("power_marks_ns=%s", text)) begin
      text = {text, ","};
      word = "";
      foreach (text[k]) begin
        if (text[k] == ",") begin
          if (word != "")
            marks.push_back(word.atoreal());
          word = "";
        end
        else begin
          word = {word, string'(text[k])};
        end
      end
    end
    marks.sort();
    foreach (marks[k]) begin
      #(marks[k] + SNAPSHOT_NS - $realtime);
      take_snapshot($sformatf("at=%0.3f;mark", marks[k]));
    end
  end

endmodule
