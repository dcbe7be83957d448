// ============================================================================
// dtsp_accumulator.sv
// Bin accumulation and read-clear over four banks
// ============================================================================

module dtsp_accumulator #(
  parameter int BINS = 16384
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic               bin_subtract,
  input  logic               bin_init,
  input  logic signed [15:0] bin_value,

  input  logic               decode_start,
  input  logic               scan_en,

  output logic               trace_valid,
  output logic               trace_last,
  output logic signed [31:0] trace_value
);

  localparam int BANKS        = 4;
  localparam int INDEX_BITS   = $clog2(BINS);
  localparam int WORD_BITS    = INDEX_BITS - 1;
  localparam int ADDRESS_BITS = WORD_BITS - 2;

  localparam logic [INDEX_BITS-1:0] LAST_BIN   = INDEX_BITS'(BINS - 1);
  localparam logic [WORD_BITS-1:0]  READ_AHEAD = WORD_BITS'(2);

  // --------------------------------------------------------------------------
  // Bin stream
  // --------------------------------------------------------------------------

  // Acquisition bins and decode steps share one stream. Bin b sits in word
  // b/2, bank (b/2) mod 4, address b/8, and the odd bin in the upper half.

  logic                  decode_running;
  logic [INDEX_BITS-1:0] next_index;

  logic                  decode_valid;
  logic                  stream_valid;
  logic                  stream_first;
  logic [INDEX_BITS-1:0] stream_index;
  logic [WORD_BITS-1:0]  stream_word;
  logic [1:0]            stream_bank;
  logic                  stream_odd;

  assign decode_valid = decode_start | decode_running;
  assign stream_valid = bin_valid | decode_valid;
  assign stream_first = (bin_valid & bin_first) | decode_start;
  assign stream_index = stream_first ? '0 : next_index;
  assign stream_word  = stream_index[INDEX_BITS-1:1];
  assign stream_bank  = stream_word[1:0];
  assign stream_odd   = stream_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (stream_valid) begin
      next_index <= stream_index + INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_running <= 1'b0;
    end else if (decode_start) begin
      decode_running <= 1'b1;
    end else if (decode_running && stream_index == LAST_BIN) begin
      decode_running <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stored operand
  // --------------------------------------------------------------------------

  logic [63:0]        capture_word [BANKS];
  logic [63:0]        stored_word;
  logic signed [31:0] stored_bin;

  assign stored_word = capture_word[stream_bank];
  assign stored_bin  = stream_odd ? stored_word[63:32] : stored_word[31:0];

  // --------------------------------------------------------------------------
  // Add, subtract or store
  // --------------------------------------------------------------------------

  logic signed [31:0] bin_extended;
  logic signed [31:0] addend;
  logic signed [31:0] bin_sum;
  logic signed [31:0] bin_result;

  assign bin_extended = 32'(bin_value);
  assign addend       = bin_subtract ? ~bin_extended : bin_extended;
  assign bin_sum      = stored_bin + addend + 32'(bin_subtract);

  always_comb begin
    if (decode_valid) begin
      bin_result = '0;
    end else if (bin_init) begin
      bin_result = bin_extended;
    end else begin
      bin_result = bin_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // The even half waits one cycle for its odd partner, and the full word is
  // written two edges after the odd bin leaves the stream.

  logic [31:0]          sum_low;
  logic [31:0]          sum_high;
  logic                 write_pending;
  logic [WORD_BITS-1:0] write_word;

  always_ff @(posedge clk) begin
    if (stream_valid && !stream_odd) begin
      sum_low <= bin_result;
    end
    if (stream_valid && stream_odd) begin
      sum_high <= bin_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word    <= '0;
    end else begin
      write_pending <= stream_valid & stream_odd;
      write_word    <= stream_word;
    end
  end

  // --------------------------------------------------------------------------
  // Read-ahead
  // --------------------------------------------------------------------------

  // Each even bin fetches the word two ahead. The read lands in its capture
  // flop two cycles after the macro's edge, in time for the word's even bin.
  // The last two words of a pass fetch words 0 and 1 for the next shot or for
  // decode, which is why a first shot still makes those two reads and no
  // others.

  logic                 read_request;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_wraps;

  assign read_word    = stream_word + READ_AHEAD;
  assign read_wraps   = &stream_word[WORD_BITS-1:1];
  assign read_request = stream_valid & !stream_odd & !(bin_valid & bin_init & !read_wraps);

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // Counted from the cycle in which a word's even bin enters the stream, its
  // bank is loaded with the write three cycles later and with the read of the
  // word four ahead five cycles later, so a bank never sees both at once.

  logic                    bank_enable       [BANKS];
  logic                    bank_write_enable [BANKS];
  logic                    bank_read_enable  [BANKS];
  logic [ADDRESS_BITS-1:0] bank_address      [BANKS];
  logic [63:0]             bank_data         [BANKS];
  logic [63:0]             bank_dout         [BANKS];
  logic                    macro_enable      [BANKS];
  logic                    macro_store       [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit  = read_request && read_word[1:0] == 2'(k);
    assign write_hit = write_pending && write_word[1:0] == 2'(k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[k]       <= 1'b0;
        bank_write_enable[k] <= 1'b0;
        bank_read_enable[k]  <= 1'b0;
      end else begin
        bank_enable[k]       <= read_hit | write_hit;
        bank_write_enable[k] <= write_hit;
        bank_read_enable[k]  <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        bank_address[k] <= write_word[WORD_BITS-1:2];
      end else if (read_hit) begin
        bank_address[k] <= read_word[WORD_BITS-1:2];
      end
      if (write_hit) begin
        bank_data[k] <= {sum_high, sum_low};
      end
    end

    // Scan shift keeps the bank idle, because its enable flops shift random values
    assign macro_enable[k] = bank_enable[k] & ~scan_en;
    assign macro_store[k]  = bank_write_enable[k] & ~scan_en;

    // The capture flop loads the read data at the second edge after the
    // macro's read edge, so the access time has two cycles, which the
    // constraints give it as a multicycle path.
    logic read_settling;
    logic read_landing;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_settling <= 1'b0;
        read_landing  <= 1'b0;
      end else begin
        read_settling <= bank_read_enable[k];
        read_landing  <= read_settling;
      end
    end

    always_ff @(posedge clk) begin
      if (read_landing) begin
        capture_word[k] <= bank_dout[k];
      end
    end

    // Checked in functional mode only, since scan shift scrambles the state
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(read_hit && write_hit));

    // The multicycle path holds only while the bank takes no access in the
    // cycle after a read, so that its output stays put until the capture
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) bank_read_enable[k] |=> !bank_enable[k]);
  end

  // The 8,192-bin design defines DTSP_SRAM_1024X64. A generate on BINS would
  // add a scope to the macro names of the released design, so the define
  // picks the wrapper and the assertion holds it to BINS.
`ifdef DTSP_SRAM_1024X64
  localparam int BANK_WORDS = 1024;
`else
  localparam int BANK_WORDS = 2048;
`endif

  assert property (@(posedge clk) BANK_WORDS * BANKS * 2 == BINS);

`ifdef DTSP_SRAM_1024X64
  dtsp_sram_1024x64 u_bank_0 (
`else
  dtsp_sram_2048x64 u_bank_0 (
`endif
    .clk  (clk),
    .men  (macro_enable[0]),
    .wen  (macro_store[0]),
    .ren  (bank_read_enable[0]),
    .addr (bank_address[0]),
    .din  (bank_data[0]),
    .dout (bank_dout[0])
  );

`ifdef DTSP_SRAM_1024X64
  dtsp_sram_1024x64 u_bank_1 (
`else
  dtsp_sram_2048x64 u_bank_1 (
`endif
    .clk  (clk),
    .men  (macro_enable[1]),
    .wen  (macro_store[1]),
    .ren  (bank_read_enable[1]),
    .addr (bank_address[1]),
    .din  (bank_data[1]),
    .dout (bank_dout[1])
  );

`ifdef DTSP_SRAM_1024X64
  dtsp_sram_1024x64 u_bank_2 (
`else
  dtsp_sram_2048x64 u_bank_2 (
`endif
    .clk  (clk),
    .men  (macro_enable[2]),
    .wen  (macro_store[2]),
    .ren  (bank_read_enable[2]),
    .addr (bank_address[2]),
    .din  (bank_data[2]),
    .dout (bank_dout[2])
  );

`ifdef DTSP_SRAM_1024X64
  dtsp_sram_1024x64 u_bank_3 (
`else
  dtsp_sram_2048x64 u_bank_3 (
`endif
    .clk  (clk),
    .men  (macro_enable[3]),
    .wen  (macro_store[3]),
    .ren  (bank_read_enable[3]),
    .addr (bank_address[3]),
    .din  (bank_data[3]),
    .dout (bank_dout[3])
  );

  // --------------------------------------------------------------------------
  // Trace output
  // --------------------------------------------------------------------------

  // Zero outside decode so that the correlator flushes with zeros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      trace_last  <= 1'b0;
      trace_value <= '0;
    end else begin
      trace_valid <= decode_valid;
      trace_last  <= decode_valid && stream_index == LAST_BIN;
      trace_value <= decode_valid ? stored_bin : '0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(bin_valid && decode_valid));

endmodule
