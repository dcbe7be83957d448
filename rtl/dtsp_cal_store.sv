// ============================================================================
// dtsp_cal_store.sv
// Per-bin offset tables in two SRAM macros
// ============================================================================

module dtsp_cal_store #(
  parameter int BINS = 16384
) (
  input  logic                        clk_solve,
  input  logic                        rst_core_n,
  input  logic                        scan_en,

  input  logic                        decode_read,
  input  logic [$clog2(BINS / 4)-1:0] decode_word,
  output logic [63:0]                 decode_data,

  input  logic                        cal_req,
  input  logic                        cal_write,
  input  logic                        cal_fill,
  input  logic [$clog2(BINS / 4)-1:0] cal_word,
  input  logic [63:0]                 cal_wdata,
  output logic                        cal_ack,
  output logic [63:0]                 cal_rdata,
  output logic                        cal_pending
);

  // Four bins per word, the lower half of the words in u_offset_0
  localparam int WORD_BITS    = $clog2(BINS / 4);
  localparam int ADDRESS_BITS = WORD_BITS - 1;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SETTLE,
    CAPTURE,
    WRITE,
    FILL,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t           state;
  logic [ADDRESS_BITS-1:0] fill_address;
  logic                    data_macro;

  // --------------------------------------------------------------------------
  // Register access sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      fill_address <= '0;
      cal_ack <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (cal_req & cal_fill) begin
            state <= FILL;
          end
          else if (cal_req & cal_write) begin
            state <= WRITE;
          end
          else if (cal_req) begin
            state <= READ;
          end
        end
        READ: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= ACKNOWLEDGE;
          cal_ack <= 1'b1;
        end
        WRITE: begin
          state <= ACKNOWLEDGE;
          cal_ack <= 1'b1;
        end
        FILL: begin
          fill_address <= fill_address + ADDRESS_BITS'(1);
          if (&fill_address) begin
            state <= ACKNOWLEDGE;
            cal_ack <= 1'b1;
          end
        end
        default: begin
          if (!cal_req) begin
            state <= IDLE;
            cal_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The sequencer holds the solve clock on while this is high, because the
  // request is seen and completed only on gated edges
  assign cal_pending = cal_req | (state != IDLE);

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic                    access_read;
  logic                    access_write;
  logic                    filling;
  logic [1:0]              macro_enable;
  logic [1:0]              macro_store;
  logic [1:0]              macro_write;
  logic [1:0]              macro_read;
  logic [ADDRESS_BITS-1:0] macro_address;

  assign access_read = state == READ;
  assign access_write = state == WRITE;
  assign filling = state == FILL;

  assign macro_read[0] = (decode_read & ~decode_word[WORD_BITS-1]) | (access_read & ~cal_word[WORD_BITS-1]);
  assign macro_read[1] = (decode_read & decode_word[WORD_BITS-1]) | (access_read & cal_word[WORD_BITS-1]);
  assign macro_write[0] = filling | (access_write & ~cal_word[WORD_BITS-1]);
  assign macro_write[1] = filling | (access_write & cal_word[WORD_BITS-1]);

  // Scan shift keeps both macros idle, because the access flops shift random values
  assign macro_enable = (macro_read | macro_write) & ~{2{scan_en}};
  assign macro_store = macro_write & ~{2{scan_en}};

  always_comb begin
    if (decode_read) begin
      macro_address = decode_word[ADDRESS_BITS-1:0];
    end
    else if (filling) begin
      macro_address = fill_address;
    end
    else begin
      macro_address = cal_word[ADDRESS_BITS-1:0];
    end
  end

  logic [63:0] macro_dout_0;
  logic [63:0] macro_dout_1;

  // Offset macros, 1024x64 where DTSP_SRAM_1024X64 is defined, and four
  // bins in each of their words
`ifdef DTSP_SRAM_1024X64
  localparam int MACRO_WORDS = 1024;
`else
  localparam int MACRO_WORDS = 2048;
`endif

  assert property (@(posedge clk_solve) MACRO_WORDS * 2 * 4 == BINS);

`ifdef DTSP_SRAM_1024X64
  dtsp_sram_1024x64 u_offset_0 (
`else
  dtsp_sram_2048x64 u_offset_0 (
`endif
    .clk  (clk_solve),
    .men  (macro_enable[0]),
    .wen  (macro_store[0]),
    .ren  (macro_read[0]),
    .addr (macro_address),
    .din  (cal_wdata),
    .dout (macro_dout_0)
  );

`ifdef DTSP_SRAM_1024X64
  dtsp_sram_1024x64 u_offset_1 (
`else
  dtsp_sram_2048x64 u_offset_1 (
`endif
    .clk  (clk_solve),
    .men  (macro_enable[1]),
    .wen  (macro_store[1]),
    .ren  (macro_read[1]),
    .addr (macro_address),
    .din  (cal_wdata),
    .dout (macro_dout_1)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // A read's data is captured at the second edge after the macro's read
  // edge, so the access time has two cycles, which the constraints give it
  // as a multicycle path. The enable is the only logic in front of these
  // flops, and the macro holds its data until its next read.
  logic [1:0]  read_settling;
  logic [1:0]  read_landing;
  logic [63:0] capture_0;
  logic [63:0] capture_1;

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_settling <= 2'b00;
      read_landing <= 2'b00;
      data_macro <= 1'b0;
    end
    else begin
      read_settling <= macro_read & macro_enable;
      read_landing <= read_settling;
      if (read_landing[0]) begin
        data_macro <= 1'b0;
      end
      else if (read_landing[1]) begin
        data_macro <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_solve) begin
    if (read_landing[0]) begin
      capture_0 <= macro_dout_0;
    end
    if (read_landing[1]) begin
      capture_1 <= macro_dout_1;
    end
  end

  // The multicycle path holds only while a macro takes no access in the
  // cycle after a read, so that its output stays put until the capture
  for (genvar macro = 0; macro < 2; macro++) begin : g_read_check
    assert property (@(posedge clk_solve) disable iff (!rst_core_n || scan_en)
                     (macro_read[macro] & macro_enable[macro]) |=> !macro_enable[macro]);
  end

  assign decode_data = data_macro ? capture_1 : capture_0;
  assign cal_rdata = decode_data;

endmodule
