// ============================================================================
// read_schedule_check.sv
// Accumulator bank read schedule, restated for the proof
// ============================================================================

module read_schedule_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic stream_valid,
  input logic stream_first,
  input logic stream_odd,
  input logic bank_enable      [4],
  input logic bank_read_enable [4]
);

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // A shot and a decode pass each run from bin 0 to the last bin on
  // successive enabled edges, so a pass never restarts in the cycle after an
  // even bin.
  // Without this, two decode starts in a row read bank 2 twice in a row.
  logic even_bin_before;

  always_ff @(posedge clk) begin
    even_bin_before <= rst_n & stream_valid & !stream_odd;
  end

  always_comb begin
    if (rst_n && even_bin_before) begin
      assume (!stream_first);
    end
  end

  // No bank access in the cycle after a read
  logic [3:0] read_before;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_before[k] <= rst_n & bank_read_enable[k];
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(read_before[k] && bank_enable[k]));
      end
    end
  end

endmodule

bind dtsp_accumulator read_schedule_check u_read_schedule_check (.*);
