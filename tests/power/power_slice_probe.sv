// ============================================================================
// power_slice_probe.sv
// Bins taken and given by one slice, and its phase edges
// ============================================================================

`timescale 1ns/1ps

module power_slice_probe #(
  parameter int CODE_LENGTH = 64
) (
  input logic clk_core,
  input logic rst_core_n,
  input logic region_en,
  input logic code_sel,
  input logic acq_valid,
  input logic acq_code,
  input logic dec_start,
  input logic corr_valid
);

  import power_probe_pkg::*;

  // Own-code bins taken and bins decoded at enabled edges. The first
  // CODE_LENGTH - 1 outputs of a pass lie before bin 0.
  longint bins_in  = 0;
  longint bins_out = 0;
  longint outputs  = 0;

  always @(posedge clk_core)
    if (rst_core_n === 1'b1 && region_en === 1'b1) begin
      if (acq_valid === 1'b1 && acq_code === code_sel)
        bins_in++;
      if (dec_start === 1'b1)
        outputs = 0;
      if (corr_valid === 1'b1) begin
        if (outputs >= CODE_LENGTH - 1)
          bins_out++;
        outputs++;
      end
    end

  always @(snapshot)
    $display("POWER_SLICE %s %m bins_in %0d bins_out %0d", snapshot_label, bins_in, bins_out);

  // With +power_slice_edges, every change of region_en and corr_valid,
  // and each rise of dec_start while region_en is high, is printed with
  // its time, and the counts are taken just after it. The bench drives
  // dec_start at random while the region is off, and those rises are left
  // out. Changes of one instant share one snapshot.
  bit      edges = 0;
  bit      pending = 0;
  bit      region_changed = 0;
  bit      start_rose = 0;
  bit      valid_changed = 0;
  realtime pending_at;

  initial
    edges = $test$plusargs("power_slice_edges");

  function automatic void note_edge(logic value, ref bit changed);
    if (!edges || value === 1'bx)
      return;
    if (!pending)
      pending_at = $realtime;
    changed = 1;
    pending = 1;
  endfunction

  always @(region_en)
    note_edge(region_en, region_changed);
  always @(posedge dec_start)
    note_edge(dec_start, start_rose);
  always @(corr_valid)
    note_edge(corr_valid, valid_changed);

  always @(posedge pending) begin
    string label;
    #(SNAPSHOT_NS);
    label = "";
    if (region_changed)
      label = {label, region_en ? ",region_en_rise" : ",region_en_fall"};
    if (start_rose && region_en === 1'b1 && rst_core_n === 1'b1)
      label = {label, ",dec_start_rise"};
    if (valid_changed)
      label = {label, corr_valid ? ",corr_valid_rise" : ",corr_valid_fall"};
    if (label != "")
      take_snapshot($sformatf("at=%0.3f;%s", pending_at, label.substr(1, label.len() - 1)));
    region_changed = 0;
    start_rose     = 0;
    valid_changed  = 0;
    pending        = 0;
  end

endmodule

bind dtsp_slice power_slice_probe #(.CODE_LENGTH(CODE_LENGTH)) power_slice_probe (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .region_en  (region_en),
  .code_sel   (code_sel),
  .acq_valid  (acq_valid),
  .acq_code   (acq_code),
  .dec_start  (dec_start),
  .corr_valid (corr_valid)
);
