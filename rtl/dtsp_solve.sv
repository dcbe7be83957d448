// ============================================================================
// dtsp_solve.sv
// Bit-exact temperature solve, one bin per clock
// ============================================================================

module dtsp_solve #(
  parameter int CODE_LENGTH = dtsp_pkg::CODE_LENGTH,
  parameter int BINS        = 16384
) (
  input  logic                    clk_solve,
  input  logic                    rst_core_n,

  input  logic                    corr_valid,
  input  logic [37:0]             corr_data_0,
  input  logic [37:0]             corr_data_1,
  input  logic [37:0]             corr_data_2,
  input  logic [37:0]             corr_data_3,

  input  logic [15:0]             atten,
  input  logic [31:0]             gamma,

  output logic                    offset_read,
  output logic [$clog2(BINS)-3:0] offset_word,
  input  logic [63:0]             offset_data,

  output logic                    word_valid,
  output logic [31:0]             word_data,
  output logic                    word_last
);

  localparam int SKIP_OUTPUTS   = CODE_LENGTH - 1;
  localparam int BIN_BITS       = $clog2(BINS);
  localparam int LAST_EXACT_BIN = BINS - CODE_LENGTH;
  localparam int DIVIDE_STAGES  = 8;

  // Log table: entry i is {Ltab[i+1] - Ltab[i], Ltab[i]} with
  // Ltab[i] = floor(65536 * log2(1 + i/64) + 0.5)
  localparam logic [26:0] LOG_TABLE [64] = '{
    {11'd1466, 16'd0},
    {11'd1443, 16'd1466},
    {11'd1422, 16'd2909},
    {11'd1401, 16'd4331},
    {11'd1380, 16'd5732},
    {11'd1361, 16'd7112},
    {11'd1341, 16'd8473},
    {11'd1322, 16'd9814},
    {11'd1304, 16'd11136},
    {11'd1287, 16'd12440},
    {11'd1269, 16'd13727},
    {11'd1252, 16'd14996},
    {11'd1236, 16'd16248},
    {11'd1220, 16'd17484},
    {11'd1205, 16'd18704},
    {11'd1189, 16'd19909},
    {11'd1174, 16'd21098},
    {11'd1161, 16'd22272},
    {11'd1146, 16'd23433},
    {11'd1132, 16'd24579},
    {11'd1119, 16'd25711},
    {11'd1106, 16'd26830},
    {11'd1093, 16'd27936},
    {11'd1080, 16'd29029},
    {11'd1069, 16'd30109},
    {11'd1056, 16'd31178},
    {11'd1045, 16'd32234},
    {11'd1033, 16'd33279},
    {11'd1022, 16'd34312},
    {11'd1012, 16'd35334},
    {11'd1000, 16'd36346},
    {11'd990, 16'd37346},
    {11'd980, 16'd38336},
    {11'd970, 16'd39316},
    {11'd960, 16'd40286},
    {11'd950, 16'd41246},
    {11'd941, 16'd42196},
    {11'd931, 16'd43137},
    {11'd922, 16'd44068},
    {11'd914, 16'd44990},
    {11'd905, 16'd45904},
    {11'd896, 16'd46809},
    {11'd888, 16'd47705},
    {11'd879, 16'd48593},
    {11'd872, 16'd49472},
    {11'd863, 16'd50344},
    {11'd856, 16'd51207},
    {11'd848, 16'd52063},
    {11'd840, 16'd52911},
    {11'd833, 16'd53751},
    {11'd826, 16'd54584},
    {11'd819, 16'd55410},
    {11'd811, 16'd56229},
    {11'd805, 16'd57040},
    {11'd798, 16'd57845},
    {11'd791, 16'd58643},
    {11'd785, 16'd59434},
    {11'd778, 16'd60219},
    {11'd772, 16'd60997},
    {11'd765, 16'd61769},
    {11'd760, 16'd62534},
    {11'd753, 16'd63294},
    {11'd747, 16'd64047},
    {11'd742, 16'd64794}
  };

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [5:0] leading_one(input logic [37:0] value);
    leading_one = 6'd0;
    for (int index = 0; index < 38; index++) begin
      if (value[index]) begin
        leading_one = 6'(index);
      end
    end
  endfunction

  // One restoring step, returns {remainder, shifted dividend and quotient}
  function automatic logic [38:0] divide_step(input logic [22:0] remainder,
                                              input logic [15:0] dividend_low,
                                              input logic [22:0] divisor);
    logic [23:0] widened;
    logic [24:0] trial;
    widened = {remainder, dividend_low[15]};
    trial = {1'b0, widened} - {2'b00, divisor};
    if (trial[24]) begin
      divide_step = {widened[22:0], dividend_low[14:0], 1'b0};
    end
    else begin
      divide_step = {trial[22:0], dividend_low[14:0], 1'b1};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bin count
  // --------------------------------------------------------------------------

  logic [5:0]          skip_count;
  logic [BIN_BITS-1:0] bin_count;
  logic                bin_accept;
  logic                bin_wrap;

  assign bin_accept = corr_valid & (skip_count == 6'd0);
  assign bin_wrap = bin_accept & (bin_count == BIN_BITS'(BINS - 1));

  // The first CODE_LENGTH-1 correlator outputs of a profile carry no bin
  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skip_count <= 6'(SKIP_OUTPUTS);
    end
    else if (corr_valid & (skip_count != 6'd0)) begin
      skip_count <= skip_count - 6'd1;
    end
    else if (bin_wrap) begin
      skip_count <= 6'(SKIP_OUTPUTS);
    end
  end

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bin_count <= '0;
    end
    else if (bin_accept) begin
      bin_count <= bin_count + BIN_BITS'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: channel sums and offset read
  // --------------------------------------------------------------------------

  logic        valid_1;
  logic [38:0] anti_stokes_1;
  logic [38:0] stokes_1;
  logic [1:0]  lane_1;
  logic        beyond_1;
  logic        last_1;

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= bin_accept;
    end
  end

  // An offset word is read in the cycle in which its first bin is accepted,
  // because the read takes two cycles to land and stage 4 of that bin takes
  // the lane three edges later
  assign offset_read = bin_accept & (bin_count[1:0] == 2'd0);
  assign offset_word = bin_count[BIN_BITS-1:2];

  always_ff @(posedge clk_solve) begin
    anti_stokes_1 <= {corr_data_0[37], corr_data_0} + {corr_data_1[37], corr_data_1};
    stokes_1 <= {corr_data_2[37], corr_data_2} + {corr_data_3[37], corr_data_3};
    lane_1 <= bin_count[1:0];
    beyond_1 <= bin_count > BIN_BITS'(LAST_EXACT_BIN);
    last_1 <= bin_count == BIN_BITS'(BINS - 1);
  end

  // --------------------------------------------------------------------------
  // Stage 2: leading one and normalization
  // --------------------------------------------------------------------------

  logic [5:0]  anti_stokes_exponent;
  logic [5:0]  stokes_exponent;
  logic [37:0] anti_stokes_normal;
  logic [37:0] stokes_normal;

  assign anti_stokes_exponent = leading_one(anti_stokes_1[37:0]);
  assign stokes_exponent = leading_one(stokes_1[37:0]);
  assign anti_stokes_normal = anti_stokes_1[37:0] << (6'd37 - anti_stokes_exponent);
  assign stokes_normal = stokes_1[37:0] << (6'd37 - stokes_exponent);

  logic        valid_2;
  logic        invalid_2;
  logic [5:0]  anti_stokes_exponent_2;
  logic [5:0]  stokes_exponent_2;
  logic [15:0] anti_stokes_fraction_2;
  logic [15:0] stokes_fraction_2;
  logic [1:0]  lane_2;
  logic        last_2;

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_2 <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk_solve) begin
    invalid_2 <= beyond_1 | anti_stokes_1[38] | (anti_stokes_1 == 39'd0) | stokes_1[38] | (stokes_1 == 39'd0);
    anti_stokes_exponent_2 <= anti_stokes_exponent;
    stokes_exponent_2 <= stokes_exponent;
    anti_stokes_fraction_2 <= anti_stokes_normal[36:21];
    stokes_fraction_2 <= stokes_normal[36:21];
    lane_2 <= lane_1;
    last_2 <= last_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: table lookup
  // --------------------------------------------------------------------------

  logic [26:0] anti_stokes_entry;
  logic [26:0] stokes_entry;

  assign anti_stokes_entry = LOG_TABLE[anti_stokes_fraction_2[15:10]];
  assign stokes_entry = LOG_TABLE[stokes_fraction_2[15:10]];

  logic        valid_3;
  logic        invalid_3;
  logic [21:0] anti_stokes_whole_3;
  logic [21:0] stokes_whole_3;
  logic [10:0] anti_stokes_step_3;
  logic [10:0] stokes_step_3;
  logic [9:0]  anti_stokes_position_3;
  logic [9:0]  stokes_position_3;
  logic [1:0]  lane_3;
  logic        last_3;

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_3 <= 1'b0;
    end
    else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk_solve) begin
    invalid_3 <= invalid_2;
    anti_stokes_whole_3 <= {anti_stokes_exponent_2, anti_stokes_entry[15:0]};
    stokes_whole_3 <= {stokes_exponent_2, stokes_entry[15:0]};
    anti_stokes_step_3 <= anti_stokes_entry[26:16];
    stokes_step_3 <= stokes_entry[26:16];
    anti_stokes_position_3 <= anti_stokes_fraction_2[9:0];
    stokes_position_3 <= stokes_fraction_2[9:0];
    lane_3 <= lane_2;
    last_3 <= last_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: interpolation and offset lane
  // --------------------------------------------------------------------------

  logic [20:0] anti_stokes_product;
  logic [20:0] stokes_product;
  logic [15:0] offset_lane;

  assign anti_stokes_product = anti_stokes_step_3 * anti_stokes_position_3;
  assign stokes_product = stokes_step_3 * stokes_position_3;

  // Take the lane here, because the next offset word replaces this one at
  // the edge that loads stage 4 of the word's last bin
  always_comb begin
    case (lane_3)
      2'd0:    offset_lane = offset_data[15:0];
      2'd1:    offset_lane = offset_data[31:16];
      2'd2:    offset_lane = offset_data[47:32];
      default: offset_lane = offset_data[63:48];
    endcase
  end

  logic        valid_4;
  logic        invalid_4;
  logic [23:0] whole_difference_4;
  logic [10:0] anti_stokes_interpolation_4;
  logic [10:0] stokes_interpolation_4;
  logic [15:0] offset_lane_4;
  logic        last_4;

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_4 <= 1'b0;
    end
    else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk_solve) begin
    invalid_4 <= invalid_3;
    whole_difference_4 <= {2'b00, anti_stokes_whole_3} - {2'b00, stokes_whole_3};
    anti_stokes_interpolation_4 <= anti_stokes_product[20:10];
    stokes_interpolation_4 <= stokes_product[20:10];
    offset_lane_4 <= offset_lane;
    last_4 <= last_3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: denominator D = O + A - R
  // --------------------------------------------------------------------------

  logic [30:0] atten_sum;
  logic [23:0] offset_term;
  logic [23:0] atten_term;
  logic [23:0] ratio_term;

  // atten_sum holds ATTEN * z for the bin in stage 4, so no multiplier is needed
  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      atten_sum <= 31'd0;
    end
    else if (valid_4 & last_4) begin
      atten_sum <= 31'd0;
    end
    else if (valid_4) begin
      atten_sum <= atten_sum + {{15{atten[15]}}, atten};
    end
  end

  // Terms of D
  assign offset_term = {{4{offset_lane_4[15]}}, offset_lane_4, 4'd0};
  assign atten_term = {atten_sum[30], atten_sum[30:8]};
  assign ratio_term = whole_difference_4 + {13'd0, anti_stokes_interpolation_4} - {13'd0, stokes_interpolation_4};

  logic        valid_5;
  logic        invalid_5;
  logic [23:0] denominator_5;
  logic        last_5;

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_5 <= 1'b0;
    end
    else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk_solve) begin
    invalid_5 <= invalid_4;
    denominator_5 <= offset_term + atten_term - ratio_term;
    last_5 <= last_4;
  end

  // --------------------------------------------------------------------------
  // Stages 6 to 13: restoring division, two quotient steps per stage
  // --------------------------------------------------------------------------

  // GAMMA >= D << 16 is the same test as GAMMA[31:16] >= D, and it leaves a
  // quotient below 0x10000, so a quotient of 0xFFFF is already the invalid code
  logic denominator_bad;

  assign denominator_bad = denominator_5[23] | (denominator_5 == 24'd0) | ({7'd0, gamma[31:16]} >= denominator_5[22:0]);

  // A packed vector, so that stage k's flop is divide_valid[k] in the RTL as
  // well as in the netlist. Flattened as an unpacked array, stage 0 would be
  // its top bit and the register proof would pair the stages end to end.
  logic [DIVIDE_STAGES-1:0] divide_valid;

  logic        divide_invalid   [DIVIDE_STAGES];
  logic        divide_last      [DIVIDE_STAGES];
  logic [22:0] divide_divisor   [DIVIDE_STAGES];
  logic [22:0] divide_remainder [DIVIDE_STAGES];
  logic [15:0] divide_low       [DIVIDE_STAGES];
  logic [38:0] divide_first     [DIVIDE_STAGES];
  logic [38:0] divide_second    [DIVIDE_STAGES];

  // First step of each stage reads the previous stage, or the stage 5 values
  assign divide_first[0] = divide_step({7'd0, gamma[31:16]}, gamma[15:0], denominator_5[22:0]);
  assign divide_second[0] = divide_step(divide_first[0][38:16], divide_first[0][15:0], denominator_5[22:0]);

  for (genvar stage = 1; stage < DIVIDE_STAGES; stage++) begin : g_divide_steps
    assign divide_first[stage] = divide_step(divide_remainder[stage-1], divide_low[stage-1], divide_divisor[stage-1]);
    assign divide_second[stage] = divide_step(divide_first[stage][38:16], divide_first[stage][15:0], divide_divisor[stage-1]);
  end

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int stage = 0; stage < DIVIDE_STAGES; stage++) begin
        divide_valid[stage] <= 1'b0;
      end
    end
    else begin
      divide_valid[0] <= valid_5;
      for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
        divide_valid[stage] <= divide_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk_solve) begin
    divide_invalid[0] <= invalid_5 | denominator_bad;
    divide_last[0] <= last_5;
    divide_divisor[0] <= denominator_5[22:0];
    divide_remainder[0] <= divide_second[0][38:16];
    divide_low[0] <= divide_second[0][15:0];
    for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
      divide_invalid[stage] <= divide_invalid[stage-1];
      divide_last[stage] <= divide_last[stage-1];
      divide_divisor[stage] <= divide_divisor[stage-1];
      divide_remainder[stage] <= divide_second[stage][38:16];
      divide_low[stage] <= divide_second[stage][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 14: packing
  // --------------------------------------------------------------------------

  logic [15:0] temperature;
  logic [15:0] even_temperature;
  logic        pair_odd;

  assign temperature = divide_invalid[DIVIDE_STAGES-1] ? 16'hFFFF : divide_low[DIVIDE_STAGES-1];

  always_ff @(posedge clk_solve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_odd <= 1'b0;
      word_valid <= 1'b0;
      word_data <= 32'd0;
      word_last <= 1'b0;
      even_temperature <= 16'd0;
    end
    else begin
      word_valid <= divide_valid[DIVIDE_STAGES-1] & pair_odd;
      if (divide_valid[DIVIDE_STAGES-1]) begin
        pair_odd <= ~pair_odd;
      end
      if (divide_valid[DIVIDE_STAGES-1] & ~pair_odd) begin
        even_temperature <= temperature;
      end
      if (divide_valid[DIVIDE_STAGES-1] & pair_odd) begin
        word_data <= {temperature, even_temperature};
        word_last <= divide_last[DIVIDE_STAGES-1];
      end
    end
  end

endmodule
