// Slice netlist that breaks the gate and trunk targets, for the clock checks.
// Written by hand: one of the two flops bypasses the regional gate.
module dtsp_slice(clk_core, region_en, test_mode, data_in, data_out);
  input clk_core;
  input region_en;
  input test_mode;
  input data_in;
  output data_out;
  wire region_clock;
  wire high;
  wire stage;
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_slgcp_1 \u_region_gate.u_cell  (.CLK(clk_core), .GATE(region_en), .SCE(test_mode), .GCLK(region_clock));
  sg13g2_dfrbpq_1 gated_q (.CLK(region_clock), .D(data_in), .RESET_B(high), .Q(stage));
  sg13g2_dfrbpq_1 ungated_q (.CLK(clk_core), .D(stage), .RESET_B(high), .Q(data_out));
endmodule
