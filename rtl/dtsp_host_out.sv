// ============================================================================
// dtsp_host_out.sv
// Host FIFO, stream port and decode stall
// ============================================================================

module dtsp_host_out (
  input  logic        clk_core,
  input  logic        clk_solve,
  input  logic        clk_host,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        rst_take_n,
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,

  output logic [31:0] host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  output logic        stall_n,
  output logic        profile_done,
  output logic        profile_cut
);

  // The write at solve edge k that brings the level to ALMOST_FULL clears
  // stall_n at edge k+1, the sequencer's stall register copies it at edge
  // k+2, and the gate latches pass that low enable in the second half of the
  // same cycle. Edges k+1 and k+2 can still write and edge k+3 is the first
  // one stopped, so the level peaks at 14 of 16. No word is in flight behind
  // the FIFO because the whole decode path stops with it, and the late read
  // pointer can only overstate the level.
  localparam logic [4:0] ALMOST_FULL = 5'd12;

  // --------------------------------------------------------------------------
  // Clears across the crossing
  // --------------------------------------------------------------------------

  logic host_running;
  logic core_running;
  logic write_clear_n;
  logic read_clear_n;

  dtsp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_host_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_host_n),
    .q     (host_running)
  );

  dtsp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  // Scan shift must not clear through the synchronizer flops, so test_mode
  // leaves each side to its own reset
  assign write_clear_n = rst_core_n & (host_running | test_mode);
  assign read_clear_n = rst_host_n & (core_running | test_mode);

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  // One stage longer than the reset synchronizers, so a pointer that a reset
  // changed in several bits arrives after the clear it comes with
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] write_gray_host;
  logic [4:0] read_gray_core;

  dtsp_sync #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (clk_host),
    .rst_n (read_clear_n),
    .d     (write_gray),
    .q     (write_gray_host)
  );

  dtsp_sync #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (write_clear_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // Words taken by the host. Only the core reset clears this count, so it
  // still holds every take before a host reset when the core side reads it.
  logic [4:0] take_gray;
  logic [4:0] take_gray_core;

  dtsp_sync #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_take_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (take_gray),
    .q     (take_gray_core)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [32:0] fifo_memory [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_pointer_core;
  logic [4:0]  write_level;
  logic [4:0]  write_count;
  logic [4:0]  take_count_core;
  logic        fifo_write;

  logic        cut_request_toggle;
  logic        cut_taken_toggle;
  logic        cut_request;
  logic        in_profile;
  logic        discard;
  logic        cut_now;
  logic        cut_toggle;
  logic        done_toggle;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_binary
    assign read_pointer_core[bit_index] = ^read_gray_core[4:bit_index];
    assign take_count_core[bit_index] = ^take_gray_core[4:bit_index];
  end

  assign write_level = write_pointer - read_pointer_core;
  assign write_pointer_next = write_pointer + 5'd1;

  // After a host reset the rest of the current profile is dropped, so the
  // stream restarts with word 0 of the next profile
  assign cut_request = cut_request_toggle ^ cut_taken_toggle;
  assign cut_now = ~discard & (cut_request | ~host_running) & (in_profile | word_valid);
  assign fifo_write = word_valid & ~discard & ~cut_request & host_running;

  always_ff @(posedge clk_solve) begin
    if (fifo_write) begin
      fifo_memory[write_pointer[3:0]] <= {word_last, word_data};
    end
  end

  always_ff @(posedge clk_solve or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end
    else if (fifo_write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Words written since the core reset, which a host reset leaves alone
  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_count <= 5'd0;
    end
    else if (fifo_write) begin
      write_count <= write_count + 5'd1;
    end
  end

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cut_taken_toggle <= 1'b0;
      in_profile <= 1'b0;
      discard <= 1'b0;
      cut_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end
    else begin
      cut_taken_toggle <= cut_request_toggle;
      if (word_valid) begin
        in_profile <= ~word_last;
      end
      if (word_valid & word_last) begin
        discard <= 1'b0;
      end
      else if (cut_now) begin
        discard <= 1'b1;
      end
      if (cut_now) begin
        cut_toggle <= ~cut_toggle;
      end
      if (word_valid & word_last) begin
        done_toggle <= ~done_toggle;
      end
    end
  end

  // Overflow check
  assert property (@(posedge clk_solve) disable iff (!write_clear_n) fifo_write |-> (write_level < 5'd16));

  // --------------------------------------------------------------------------
  // Stall flag and pulses on the ungated clock
  // --------------------------------------------------------------------------

  logic       host_running_last;
  logic       host_went_down;
  logic [2:0] host_down_delay;
  logic [2:0] profile_closed_delay;
  logic [4:0] write_count_seen;
  logic [4:0] drop_count;
  logic [4:0] words_untaken;
  logic       cut_toggle_seen;
  logic       done_toggle_seen;

  assign host_went_down = host_running_last & ~host_running;

  // A host reset seen between profiles cuts one only if words that were
  // written have not all been taken. The take count is read four cycles
  // after host_running falls. A take just before the reset can reach the
  // synchronizer up to one clk_core period late, so the first safe sample
  // is a cycle after the reset is seen, and three stages follow it. Words
  // that the reset drops from the FIFO count as dropped from then on. The
  // write count is taken when the reset is seen, so that words written after
  // an early release never count as dropped.
  assign words_untaken = write_count_seen - drop_count - take_count_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stall_n <= 1'b1;
      host_running_last <= 1'b0;
      host_down_delay <= 3'd0;
      profile_closed_delay <= 3'd0;
      write_count_seen <= 5'd0;
      drop_count <= 5'd0;
      cut_request_toggle <= 1'b0;
      cut_toggle_seen <= 1'b0;
      done_toggle_seen <= 1'b0;
      profile_cut <= 1'b0;
      profile_done <= 1'b0;
    end
    else begin
      stall_n <= write_level < ALMOST_FULL;
      host_running_last <= host_running;
      host_down_delay <= {host_down_delay[1:0], host_went_down};
      profile_closed_delay <= {profile_closed_delay[1:0], host_went_down & ~in_profile & ~word_valid};
      if (host_went_down) begin
        write_count_seen <= write_count;
      end
      if (host_down_delay[2]) begin
        drop_count <= write_count_seen - take_count_core;
      end
      cut_request_toggle <= cut_request_toggle ^ host_went_down;
      cut_toggle_seen <= cut_toggle;
      done_toggle_seen <= done_toggle;
      profile_cut <= (profile_closed_delay[2] & (words_untaken != 5'd0)) | (cut_toggle ^ cut_toggle_seen);
      profile_done <= done_toggle ^ done_toggle_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Read side and host port
  // --------------------------------------------------------------------------

  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] take_count;
  logic [4:0] take_count_next;
  logic       fifo_empty;
  logic       host_load;
  logic       host_take;

  assign read_pointer_next = read_pointer + 5'd1;
  assign take_count_next = take_count + 5'd1;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_take_binary
    assign take_count[bit_index] = ^take_gray[4:bit_index];
  end
  assign fifo_empty = read_gray == write_gray_host;
  assign host_load = ~fifo_empty & (~host_valid | host_ready);
  assign host_take = host_valid & host_ready;

  always_ff @(posedge clk_host or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      host_valid <= 1'b0;
      host_data <= 32'd0;
      host_last <= 1'b0;
    end
    else if (host_load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      host_valid <= 1'b1;
      host_data <= fifo_memory[read_pointer[3:0]][31:0];
      host_last <= fifo_memory[read_pointer[3:0]][32];
    end
    else if (host_ready) begin
      host_valid <= 1'b0;
    end
  end

  // The take count is held in Gray code alone. A host reset clears
  // host_valid at any time, so a take's enable can fall inside the setup
  // window; then only the one flop that the take changes is in doubt, and it
  // settles to the old or the new count.
  always_ff @(posedge clk_host or negedge rst_take_n) begin
    if (!rst_take_n) begin
      take_gray <= 5'd0;
    end
    else if (host_take) begin
      take_gray <= take_count_next ^ (take_count_next >> 1);
    end
  end

  // One bit per take
  assert property (@(posedge clk_host) disable iff (!rst_take_n) $countones(take_gray ^ $past(take_gray)) <= 1);

endmodule
