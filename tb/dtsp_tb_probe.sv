// =============================================================================
// dtsp_tb_probe.sv      Bank probe bound into every SRAM macro
// =============================================================================

`timescale 1ns/1ps

module dtsp_tb_bank_probe
  import dtsp_tb_pkg::*;
(
  input logic                         A_CLK,
  input logic                         A_MEN,
  input logic                         A_WEN,
  input logic [BANK_ADDRESS_BITS-1:0] A_ADDR
);

  int slice = -1;
  int bank  = -1;

  // Instance names differ between the RTL and the netlists, but every bank
  // path holds slice_N and bank_N, and the offset macros hold neither.
  function automatic int index_after(string path, string key);
    int last = path.len() - key.len();
    for (int k = 0; k < last; k++)
      if (path.substr(k, k + key.len() - 1) == key && path[k + key.len()] inside {["0":"3"]})
        return path[k + key.len()] - "0";
    return -1;
  endfunction

  initial begin
    string path;
    path  = $sformatf("%m");
    slice = index_after(path, "slice_");
    bank  = index_after(path, "bank_");
    if (slice >= 0 && bank >= 0)
      bank_probes++;
  end

  // The probe works on the kit model's own array, which the RTL and the
  // netlists share, so the same file serves every build.
  always begin
    @(backdoor_go);
    if (backdoor_slice == slice && backdoor_bank == bank) begin
      if (backdoor_write)
        i_SRAM_1P_behavioral_bm_bist.memory[backdoor_address] = backdoor_data;
      else
        backdoor_data = i_SRAM_1P_behavioral_bm_bist.memory[backdoor_address];
      backdoor_served++;
    end
  end

  // The pins are sampled in the low phase of the macro clock and the write
  // is timed at the rising edge that follows, because the flops that drive
  // the pins change in the same simulation step as that edge.
  bit                           write_due     = 0;
  logic [BANK_ADDRESS_BITS-1:0] write_address = '0;

  always @(negedge A_CLK) begin
    write_due     = A_MEN === 1'b1 && A_WEN === 1'b1;
    write_address = A_ADDR;
  end

  always @(posedge A_CLK)
    if (write_due && slice >= 0 && bank >= 0) begin
      note_bank_write(slice, bank, int'(write_address), $realtime);
      write_due = 0;
    end

endmodule

// Banks and offset tables of the derivative are 1024x64 macros.
`ifdef DTSP8K
bind RM_IHPSG13_1P_1024x64_c2_bm_bist dtsp_tb_bank_probe bank_probe (
`else
bind RM_IHPSG13_1P_2048x64_c2_bm_bist dtsp_tb_bank_probe bank_probe (
`endif
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR)
);
