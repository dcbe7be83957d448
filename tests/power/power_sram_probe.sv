// ============================================================================
// power_sram_probe.sv
// Accesses and idle pin toggles of one SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module power_sram_probe (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [10:0] addr,
  input logic [63:0] din
);

  import power_probe_pkg::*;

  // Accesses at enabled clock edges
  longint reads  = 0;
  longint writes = 0;

  // Clock edges with the macro not enabled, by the enables left high
  longint idle_clock_write = 0;
  longint idle_clock_read  = 0;
  longint idle_clock_both  = 0;

  // Pin transitions with the macro not enabled
  longint address_rise = 0;
  longint address_fall = 0;
  longint data_rise    = 0;
  longint data_fall    = 0;
  longint write_rise   = 0;
  longint write_fall   = 0;
  longint read_rise    = 0;
  longint read_fall    = 0;

  // Pin transitions with the macro enabled
  longint address_busy = 0;
  longint data_busy    = 0;
  longint write_busy   = 0;
  longint read_busy    = 0;

  logic        settled_men  = 1'bx;
  logic        settled_wen  = 1'bx;
  logic        settled_ren  = 1'bx;
  logic [10:0] settled_addr = 'x;
  logic [63:0] settled_din  = 'x;

  function automatic int rises(logic [63:0] old_bits, logic [63:0] new_bits);
    return $countones(~old_bits & new_bits);
  endfunction

  function automatic int falls(logic [63:0] old_bits, logic [63:0] new_bits);
    return $countones(old_bits & ~new_bits);
  endfunction

  // The pins are compared once the zero-delay steps of an instant have
  // settled, so that each instant gives at most one transition per pin.
  // Bits that are unknown on either side count as no transition. A pin
  // that moves in the instant that men rises or falls belongs to that
  // access, so only a macro that stays off counts as not enabled.
  always @(men, wen, ren, addr, din) begin
    #(SETTLE_NS);
    if (men === 1'b1 || settled_men === 1'b1) begin
      address_busy += rises(64'(settled_addr), 64'(addr)) + falls(64'(settled_addr), 64'(addr));
      data_busy    += rises(settled_din, din) + falls(settled_din, din);
      write_busy   += rises(64'(settled_wen), 64'(wen)) + falls(64'(settled_wen), 64'(wen));
      read_busy    += rises(64'(settled_ren), 64'(ren)) + falls(64'(settled_ren), 64'(ren));
    end
    else begin
      address_rise += rises(64'(settled_addr), 64'(addr));
      address_fall += falls(64'(settled_addr), 64'(addr));
      data_rise    += rises(settled_din, din);
      data_fall    += falls(settled_din, din);
      write_rise   += rises(64'(settled_wen), 64'(wen));
      write_fall   += falls(64'(settled_wen), 64'(wen));
      read_rise    += rises(64'(settled_ren), 64'(ren));
      read_fall    += falls(64'(settled_ren), 64'(ren));
    end
    settled_men  = men;
    settled_wen  = wen;
    settled_ren  = ren;
    settled_addr = addr;
    settled_din  = din;
  end

  // The enables that an edge sees are the settled ones, since a change in
  // the edge's own instant settles after it.
  always @(posedge clk) begin
    if (settled_men === 1'b1) begin
      if (settled_wen === 1'b1)
        writes++;
      if (settled_ren === 1'b1)
        reads++;
    end
    else if (settled_wen === 1'b1 && settled_ren === 1'b1) begin
      idle_clock_both++;
    end
    else if (settled_wen === 1'b1) begin
      idle_clock_write++;
    end
    else if (settled_ren === 1'b1) begin
      idle_clock_read++;
    end
  end

  // One line for each probe and snapshot
  always @(snapshot) begin
    string accesses;
    string clocks;
    string pins;
    string enables;
    string busy;
    accesses = $sformatf("reads %0d writes %0d", reads, writes);
    clocks   = $sformatf("idle_clock_write %0d idle_clock_read %0d idle_clock_both %0d",
                         idle_clock_write, idle_clock_read, idle_clock_both);
    pins     = $sformatf("address_rise %0d address_fall %0d data_rise %0d data_fall %0d",
                         address_rise, address_fall, data_rise, data_fall);
    enables  = $sformatf("write_rise %0d write_fall %0d read_rise %0d read_fall %0d",
                         write_rise, write_fall, read_rise, read_fall);
    busy     = $sformatf("address_busy %0d data_busy %0d write_busy %0d read_busy %0d",
                         address_busy, data_busy, write_busy, read_busy);
    $display("POWER_SRAM %s %m %s %s %s %s %s", snapshot_label, accesses, clocks, pins, enables, busy);
  end

endmodule

bind dtsp_sram_2048x64 power_sram_probe power_sram_probe (
  .clk  (clk),
  .men  (men),
  .wen  (wen),
  .ren  (ren),
  .addr (addr),
  .din  (din)
);
