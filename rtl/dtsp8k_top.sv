// ============================================================================
// dtsp8k_top.sv
// Top level of the 8,192-bin design
// ============================================================================

module dtsp8k_top (
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        rst_ring_n,

  input  logic [27:0] adc_as_data,
  input  logic [27:0] adc_st_data,
  output logic        laser_trig,
  output logic        laser_code,

  output logic [31:0] host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // The level follows dtsp_top line for line at 8,192 bins. Each level is
  // hardened without a parameter override, so a change to one is made to both.
  localparam int CODE_LENGTH = dtsp_pkg::CODE_LENGTH;
  localparam int BINS        = 8192;
  localparam int CORR_WIDTH  = 38;
  localparam int OFFSET_BITS = $clog2(BINS / 4);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_n;
  logic host_rst_n;
  logic ring_rst_n;
  logic take_rst_n;

  dtsp_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  dtsp_reset_sync u_host_reset (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .test_mode  (test_mode),
    .rst_sync_n (host_rst_n)
  );

  dtsp_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // The host output's count of taken words lives on clk_host but is cleared
  // only by the core reset
  dtsp_reset_sync u_take_reset (
    .clk        (clk_host),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (take_rst_n)
  );

  // ==========================================================================
  // Register ring and register file
  // ==========================================================================

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic        ack;
  logic        ack_refused;
  logic [31:0] ack_data;

  dtsp_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .ack_refused    (ack_refused),
    .ack_data       (ack_data)
  );

  logic                   busy;
  logic                   acquire;
  logic                   decode;
  logic                   profile_done;
  logic                   profile_cut;
  logic                   floor_start;
  logic                   start;
  logic [19:0]            shot_period;
  logic [9:0]             trig_delay;
  logic [13:0]            shot_groups;
  logic [13:0]            dark_as;
  logic [13:0]            dark_st;
  logic [15:0]            atten;
  logic [31:0]            gamma;
  logic                   cal_req;
  logic                   cal_write;
  logic                   cal_fill;
  logic [OFFSET_BITS-1:0] cal_word;
  logic [63:0]            cal_wdata;
  logic                   cal_ack;
  logic [63:0]            cal_rdata;
  logic                   cal_pending;

  dtsp_regfile #(.CODE_LENGTH(CODE_LENGTH), .BINS(BINS)) u_regfile (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .ring_rst_n   (ring_rst_n),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ack          (ack),
    .ack_refused  (ack_refused),
    .ack_data     (ack_data),
    .busy         (busy),
    .acquire      (acquire),
    .decode       (decode),
    .profile_done (profile_done),
    .profile_cut  (profile_cut),
    .floor_start  (floor_start),
    .start        (start),
    .shot_period  (shot_period),
    .trig_delay   (trig_delay),
    .shot_groups  (shot_groups),
    .dark_as      (dark_as),
    .dark_st      (dark_st),
    .atten        (atten),
    .gamma        (gamma),
    .cal_req      (cal_req),
    .cal_write    (cal_write),
    .cal_fill     (cal_fill),
    .cal_word     (cal_word),
    .cal_wdata    (cal_wdata),
    .cal_ack      (cal_ack),
    .cal_rdata    (cal_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       window_valid;
  logic       window_first;
  logic       window_code;
  logic       window_comp;
  logic       window_init;
  logic [3:0] slice_enable;
  logic       solve_enable;
  logic       dec_start;
  logic       fifo_room;

  dtsp_sequencer #(.CODE_LENGTH(CODE_LENGTH), .BINS(BINS)) u_sequencer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (start),
    .shot_period  (shot_period),
    .trig_delay   (trig_delay),
    .shot_groups  (shot_groups),
    .solve_hold   (cal_pending),
    .fifo_room    (fifo_room),
    .profile_done (profile_done),
    .laser_trig   (laser_trig),
    .laser_code   (laser_code),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_code  (window_code),
    .window_comp  (window_comp),
    .window_init  (window_init),
    .slice_enable (slice_enable),
    .solve_enable (solve_enable),
    .dec_start    (dec_start),
    .floor_start  (floor_start),
    .busy         (busy),
    .acquire      (acquire),
    .decode       (decode)
  );

  // ==========================================================================
  // Conditioner
  // ==========================================================================

  logic               bin_valid;
  logic               bin_first;
  logic               bin_code;
  logic               bin_comp;
  logic               bin_init;
  logic signed [15:0] bin_as;
  logic signed [15:0] bin_st;

  dtsp_conditioner u_conditioner (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .adc_as_data  (adc_as_data),
    .adc_st_data  (adc_st_data),
    .dark_as      (dark_as),
    .dark_st      (dark_st),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_code  (window_code),
    .window_comp  (window_comp),
    .window_init  (window_init),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_code     (bin_code),
    .bin_comp     (bin_comp),
    .bin_init     (bin_init),
    .bin_as       (bin_as),
    .bin_st       (bin_st)
  );

  // ==========================================================================
  // Bin transport
  // ==========================================================================

  // One set per slice, so that each can sit at its own slice entry. The
  // slices read them only in their enabled cycles, and only with acq_valid.
  logic [3:0]  acq_valid;
  logic [3:0]  acq_first;
  logic [3:0]  acq_code;
  logic [3:0]  acq_comp;
  logic [3:0]  acq_init;
  logic [15:0] acq_data [4];

  // The transport is clocked for each bin and for the edge after the last
  // one, which clears acq_valid, and runs in reset like the regions. Its
  // gate is copied into each channel by the layout.
  logic bin_valid_q;
  logic transport_enable;
  logic clk_transport;

  assign transport_enable = !core_rst_n || bin_valid || bin_valid_q;

  dtsp_clock_gate u_transport_gate (
    .clk     (clk_core),
    .enable  (transport_enable),
    .test_en (test_mode),
    .gclk    (clk_transport)
  );

  always_ff @(posedge clk_transport or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_valid_q <= 1'b0;
    end
    else begin
      bin_valid_q <= bin_valid;
    end
  end

  always_ff @(posedge clk_transport or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acq_valid <= '0;
      acq_first <= '0;
      acq_code  <= '0;
      acq_comp  <= '0;
      acq_init  <= '0;
    end
    else begin
      acq_valid <= {4{bin_valid}};
      acq_first <= {4{bin_first}};
      acq_code  <= {4{bin_code}};
      acq_comp  <= {4{bin_comp}};
      acq_init  <= {4{bin_init}};
    end
  end

  always_ff @(posedge clk_transport) begin
    acq_data[0] <= bin_as;
    acq_data[1] <= bin_as;
    acq_data[2] <= bin_st;
    acq_data[3] <= bin_st;
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic                  corr_valid [4];
  logic [CORR_WIDTH-1:0] corr_data  [4];

  dtsp8k_slice u_slice_0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .region_en  (slice_enable[0]),
    .code_sel   (1'b0),
    .acq_valid  (acq_valid[0]),
    .acq_first  (acq_first[0]),
    .acq_code   (acq_code[0]),
    .acq_comp   (acq_comp[0]),
    .acq_init   (acq_init[0]),
    .acq_data   (acq_data[0]),
    .dec_start  (dec_start),
    .corr_valid (corr_valid[0]),
    .corr_data  (corr_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  dtsp8k_slice u_slice_1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .region_en  (slice_enable[1]),
    .code_sel   (1'b1),
    .acq_valid  (acq_valid[1]),
    .acq_first  (acq_first[1]),
    .acq_code   (acq_code[1]),
    .acq_comp   (acq_comp[1]),
    .acq_init   (acq_init[1]),
    .acq_data   (acq_data[1]),
    .dec_start  (dec_start),
    .corr_valid (corr_valid[1]),
    .corr_data  (corr_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  dtsp8k_slice u_slice_2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .region_en  (slice_enable[2]),
    .code_sel   (1'b0),
    .acq_valid  (acq_valid[2]),
    .acq_first  (acq_first[2]),
    .acq_code   (acq_code[2]),
    .acq_comp   (acq_comp[2]),
    .acq_init   (acq_init[2]),
    .acq_data   (acq_data[2]),
    .dec_start  (dec_start),
    .corr_valid (corr_valid[2]),
    .corr_data  (corr_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  dtsp8k_slice u_slice_3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .region_en  (slice_enable[3]),
    .code_sel   (1'b1),
    .acq_valid  (acq_valid[3]),
    .acq_first  (acq_first[3]),
    .acq_code   (acq_code[3]),
    .acq_comp   (acq_comp[3]),
    .acq_init   (acq_init[3]),
    .acq_data   (acq_data[3]),
    .dec_start  (dec_start),
    .corr_valid (corr_valid[3]),
    .corr_data  (corr_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Solve region
  // ==========================================================================

  logic clk_solve;

  dtsp_clock_gate u_solve_gate (
    .clk     (clk_core),
    .enable  (solve_enable),
    .test_en (test_mode),
    .gclk    (clk_solve)
  );

  // Correlation transport
  logic                  corr_valid_q;
  logic [CORR_WIDTH-1:0] corr_data_q [4];

  always_ff @(posedge clk_solve or negedge core_rst_n) begin
    if (!core_rst_n)
      corr_valid_q <= 1'b0;
    else
      corr_valid_q <= corr_valid[0];
  end

  always_ff @(posedge clk_solve) begin
    corr_data_q[0] <= corr_data[0];
    corr_data_q[1] <= corr_data[1];
    corr_data_q[2] <= corr_data[2];
    corr_data_q[3] <= corr_data[3];
  end

  // The four slices stream in lockstep. Scan shift moves their flops at
  // random, so the check holds in functional mode only.
  assert property (@(posedge clk_solve) disable iff (!core_rst_n || test_mode)
                   (corr_valid[0] == corr_valid[1]) && (corr_valid[0] == corr_valid[2]) &&
                   (corr_valid[0] == corr_valid[3]));

  logic                   offset_read;
  logic [OFFSET_BITS-1:0] offset_word;
  logic [63:0]            offset_data;
  logic                   word_valid;
  logic [31:0]            word_data;
  logic                   word_last;

  dtsp_solve #(.CODE_LENGTH(CODE_LENGTH), .BINS(BINS)) u_solve (
    .clk_solve   (clk_solve),
    .rst_core_n  (core_rst_n),
    .corr_valid  (corr_valid_q),
    .corr_data_0 (corr_data_q[0]),
    .corr_data_1 (corr_data_q[1]),
    .corr_data_2 (corr_data_q[2]),
    .corr_data_3 (corr_data_q[3]),
    .atten       (atten),
    .gamma       (gamma),
    .offset_read (offset_read),
    .offset_word (offset_word),
    .offset_data (offset_data),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last)
  );

  dtsp_cal_store #(.BINS(BINS)) u_cal_store (
    .clk_solve   (clk_solve),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .decode_read (offset_read),
    .decode_word (offset_word),
    .decode_data (offset_data),
    .cal_req     (cal_req),
    .cal_write   (cal_write),
    .cal_fill    (cal_fill),
    .cal_word    (cal_word),
    .cal_wdata   (cal_wdata),
    .cal_ack     (cal_ack),
    .cal_rdata   (cal_rdata),
    .cal_pending (cal_pending)
  );

  // ==========================================================================
  // Host output
  // ==========================================================================

  dtsp_host_out u_host_out (
    .clk_core     (clk_core),
    .clk_solve    (clk_solve),
    .clk_host     (clk_host),
    .rst_core_n   (core_rst_n),
    .rst_host_n   (host_rst_n),
    .rst_take_n   (take_rst_n),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .host_data    (host_data),
    .host_valid   (host_valid),
    .host_last    (host_last),
    .host_ready   (host_ready),
    .stall_n      (fifo_room),
    .profile_done (profile_done),
    .profile_cut  (profile_cut)
  );

endmodule
