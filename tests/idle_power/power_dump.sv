// ============================================================================
// power_dump.sv
// Activity dump of the workload run's power windows
// ============================================================================

`timescale 1ns/1ps

// A second top beside the testbench. It dumps the nets of both netlist
// levels from time zero to the first laser trigger, which holds the
// testbench's idle window, and over the whole second shot. A dump of the
// whole run with every cell's inner nets runs to many gigabytes.
module power_dump;

  string file_name;
  int    triggers = 0;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file_name))
      $fatal(1, "POWER no +power_vcd= file named");
    $dumpfile(file_name);
    $dumpvars(1, dtsp_tb.dut);
    $dumpvars(1, dtsp_tb.dut.u_slice_0);
    $dumpvars(1, dtsp_tb.dut.u_slice_1);
    $dumpvars(1, dtsp_tb.dut.u_slice_2);
    $dumpvars(1, dtsp_tb.dut.u_slice_3);
  end

  always @(posedge dtsp_tb.dut.laser_trig) begin
    triggers++;
    case (triggers)
      1: $dumpoff;
      2: begin
        $dumpon;
        $display("POWER shot_start_ns %0.3f", $realtime);
      end
      3: begin
        $dumpoff;
        $display("POWER shot_end_ns %0.3f", $realtime);
      end
      default: ;
    endcase
  end

endmodule
