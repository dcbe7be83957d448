// ============================================================================
// dtsp_regfile.sv
// Core-side register file behind the ring handshake
// ============================================================================

module dtsp_regfile #(
  parameter int CODE_LENGTH = dtsp_pkg::CODE_LENGTH,
  parameter int BINS        = 16384
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        ring_rst_n,

  // ring handshake
  input  logic                        req,
  input  logic                        req_write,
  input  logic [15:0]                 req_addr,
  input  logic [31:0]                 req_data,
  output logic                        ack,
  output logic                        ack_refused,
  output logic [31:0]                 ack_data,

  // status sources
  input  logic                        busy,
  input  logic                        acquire,
  input  logic                        decode,
  input  logic                        profile_done,
  input  logic                        profile_cut,
  input  logic                        floor_start,

  // working copies
  output logic                        start,
  output logic [19:0]                 shot_period,
  output logic [9:0]                  trig_delay,
  output logic [13:0]                 shot_groups,
  output logic [13:0]                 dark_as,
  output logic [13:0]                 dark_st,
  output logic [15:0]                 atten,
  output logic [31:0]                 gamma,

  // offset store
  output logic                        cal_req,
  output logic                        cal_write,
  output logic                        cal_fill,
  output logic [$clog2(BINS / 4)-1:0] cal_word,
  output logic [63:0]                 cal_wdata,
  input  logic                        cal_ack,
  input  logic [63:0]                 cal_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG      = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0002;
  localparam logic [15:0] ADDR_STATUS      = 16'h0003;
  localparam logic [15:0] ADDR_SHOT_PERIOD = 16'h0004;
  localparam logic [15:0] ADDR_TRIG_DELAY  = 16'h0005;
  localparam logic [15:0] ADDR_SHOT_GROUPS = 16'h0006;
  localparam logic [15:0] ADDR_DARK_AS     = 16'h0007;
  localparam logic [15:0] ADDR_DARK_ST     = 16'h0008;
  localparam logic [15:0] ADDR_ATTEN       = 16'h0009;
  localparam logic [15:0] ADDR_GAMMA       = 16'h000A;
  localparam logic [15:0] ADDR_OFFSET_ADDR = 16'h000B;
  localparam logic [15:0] ADDR_OFFSET_LO   = 16'h000C;
  localparam logic [15:0] ADDR_OFFSET_HI   = 16'h000D;

  localparam logic [31:0] ID_VALUE     = 32'h4454_5350;
  localparam logic [31:0] CONFIG_VALUE = {16'(BINS), 8'd4, 8'(CODE_LENGTH)};

  // OFFSET_ADDR keeps its 12 bits with either table, and an offset access
  // at a word beyond the table is refused rather than wrapped
  localparam int OFFSET_WORDS     = BINS / 4;
  localparam int OFFSET_WORD_BITS = $clog2(OFFSET_WORDS);

  typedef enum logic [1:0] {
    ACCESS_IDLE    = 2'd0,
    ACCESS_EXECUTE = 2'd1,
    ACCESS_CAL     = 2'd2,
    ACCESS_ACK     = 2'd3
  } access_t;

  typedef enum logic [1:0] {
    CAL_IDLE = 2'd0,
    CAL_REQ  = 2'd1,
    CAL_DROP = 2'd2
  } cal_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic req_sync;
  logic ring_alive;
  logic handshake_rst_n;

  dtsp_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  dtsp_sync #(.WIDTH(1), .STAGES(2)) u_ring_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_alive)
  );

  // A ring reset clears the handshake side through the synchronized flag,
  // so the running core logic only ever sees a clocked edge. In test mode
  // the flag is a scan flop, and shift must not clear through it.
  assign handshake_rst_n = rst_n & (ring_alive | test_mode);

  // ==========================================================================
  // Local clock gate
  // ==========================================================================

  access_t access_state;
  cal_t    cal_state;
  logic    start_pulse;
  logic    gate_enable;
  logic    gclk;

  // The gate also runs in reset, so that a simulation whose reset level is
  // present from time zero still clocks every flop into its reset state.
  assign gate_enable = !rst_n || req_sync || start_pulse ||
                       (access_state != ACCESS_IDLE) || (cal_state != CAL_IDLE);

  dtsp_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        execute;
  logic        setting_write;
  logic        filling;
  logic        offset_locked;
  logic        offset_beyond;
  logic        is_offset;
  logic        mapped;
  logic        read_only;
  logic        control_start;
  logic        control_fill;
  logic        control_both;
  logic        start_ok;
  logic        fill_ok;
  logic        offset_ok;
  logic        refuse;
  logic        status_clear;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        done_flag;
  logic        offset_refused;
  logic        start_ignored;
  logic        profile_cut_flag;
  logic        floor_used;
  logic [11:0] offset_addr;
  logic [31:0] offset_lo;
  logic [31:0] offset_hi;
  logic [19:0] shot_period_reg;
  logic [9:0]  trig_delay_reg;
  logic [13:0] shot_groups_reg;
  logic [13:0] dark_as_reg;
  logic [13:0] dark_st_reg;
  logic [15:0] atten_reg;
  logic [31:0] gamma_reg;

  assign execute       = (access_state == ACCESS_EXECUTE);
  assign setting_write = execute && req_write && !refuse;
  assign offset_locked = busy || filling;
  assign offset_beyond = 32'(offset_addr) >= OFFSET_WORDS;
  assign is_offset     = (req_addr == ADDR_OFFSET_LO) || (req_addr == ADDR_OFFSET_HI);
  assign mapped        = (req_addr <= ADDR_OFFSET_HI);
  assign read_only     = (req_addr == ADDR_ID) || (req_addr == ADDR_CONFIG);
  assign control_start = req_write && (req_addr == ADDR_CONTROL) && req_data[0];
  assign control_fill  = req_write && (req_addr == ADDR_CONTROL) && req_data[1];
  assign control_both  = control_start && control_fill;
  assign start_ok      = control_start && !control_fill && !offset_locked;
  assign fill_ok       = control_fill && !control_start && !offset_locked;
  assign offset_ok     = is_offset && !offset_locked && !offset_beyond;

  // START together with FILL is refused whole and changes nothing
  assign refuse = !mapped ||
                  (req_write && read_only) ||
                  (is_offset && (offset_locked || offset_beyond)) ||
                  (control_fill && !control_start && offset_locked) ||
                  control_both;

  assign status_clear = execute && req_write && (req_addr == ADDR_STATUS);

  assign status_value = {19'd0, floor_used,
                         profile_cut_flag, start_ignored, offset_refused, done_flag,
                         4'd0,
                         filling, decode, acquire, busy};

  always_comb begin
    case (req_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONFIG:      read_value = CONFIG_VALUE;
      ADDR_STATUS:      read_value = status_value;
      ADDR_SHOT_PERIOD: read_value = 32'(shot_period_reg);
      ADDR_TRIG_DELAY:  read_value = 32'(trig_delay_reg);
      ADDR_SHOT_GROUPS: read_value = 32'(shot_groups_reg);
      ADDR_DARK_AS:     read_value = 32'(dark_as_reg);
      ADDR_DARK_ST:     read_value = 32'(dark_st_reg);
      ADDR_ATTEN:       read_value = 32'(atten_reg);
      ADDR_GAMMA:       read_value = gamma_reg;
      ADDR_OFFSET_ADDR: read_value = 32'(offset_addr);
      default:          read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic cal_done;
  logic cal_access;

  // Offset reads and OFFSET_HI writes go to the macros, OFFSET_LO writes
  // only load the holding register
  assign cal_access = offset_ok && (!req_write || (req_addr == ADDR_OFFSET_HI));
  assign cal_done   = (cal_state == CAL_REQ) && cal_ack;

  always_ff @(posedge gclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      access_state <= ACCESS_IDLE;
      ack          <= 1'b0;
    end
    else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (req_sync && (filling || (cal_state == CAL_IDLE)))
            access_state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          if (cal_access) begin
            access_state <= ACCESS_CAL;
          end
          else begin
            access_state <= ACCESS_ACK;
            ack          <= 1'b1;
          end
        end
        ACCESS_CAL: begin
          if (cal_done) begin
            access_state <= ACCESS_ACK;
            ack          <= 1'b1;
          end
        end
        ACCESS_ACK: begin
          if (!req_sync) begin
            access_state <= ACCESS_IDLE;
            ack          <= 1'b0;
          end
        end
      endcase
    end
  end

  // The answer has no reset. A core reset can clear ack after the ring side
  // has already seen it rise, and the ring side then takes these fields, so
  // they must keep the value of the access that was served.
  always_ff @(posedge gclk) begin
    if (access_state == ACCESS_EXECUTE) begin
      ack_refused <= refuse;
      ack_data    <= read_value;
    end
    else if (access_state == ACCESS_CAL && cal_done && !req_write) begin
      ack_data <= (req_addr == ADDR_OFFSET_HI) ? cal_rdata[63:32] : cal_rdata[31:0];
    end
  end

  // ==========================================================================
  // Offset store handshake
  // ==========================================================================

  // A ring reset does not stop this side, so a macro write that has begun
  // always completes together with its address increment.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cal_state   <= CAL_IDLE;
      cal_req     <= 1'b0;
      cal_write   <= 1'b0;
      cal_fill    <= 1'b0;
      filling     <= 1'b0;
      offset_addr <= '0;
    end
    else begin
      case (cal_state)
        CAL_IDLE: begin
          if (execute && (fill_ok || cal_access)) begin
            cal_state <= CAL_REQ;
            cal_req   <= 1'b1;
            cal_write <= !fill_ok && req_write;
            cal_fill  <= fill_ok;
            filling   <= fill_ok;
          end
        end
        CAL_REQ: begin
          if (cal_ack) begin
            cal_state <= CAL_DROP;
            cal_req   <= 1'b0;
          end
        end
        CAL_DROP: begin
          if (!cal_ack) begin
            cal_state <= CAL_IDLE;
            cal_write <= 1'b0;
            cal_fill  <= 1'b0;
            filling   <= 1'b0;
          end
        end
        default: begin
          cal_state <= CAL_IDLE;
        end
      endcase

      // At 8,192 bins the pointer steps from 2,047 to 2,048, beyond the
      // table, where the next offset access is refused
      if (cal_done && cal_write)
        offset_addr <= offset_addr + 12'd1;
      else if (setting_write && (req_addr == ADDR_OFFSET_ADDR))
        offset_addr <= req_data[11:0];
    end
  end

  assign cal_word  = offset_addr[OFFSET_WORD_BITS-1:0];
  assign cal_wdata = {offset_hi, offset_lo};

  // ==========================================================================
  // Settings and holding registers
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shot_period_reg <= '0;
      trig_delay_reg  <= '0;
      shot_groups_reg <= 14'd1;
      dark_as_reg     <= '0;
      dark_st_reg     <= '0;
      atten_reg       <= '0;
      gamma_reg       <= '0;
    end
    else if (setting_write) begin
      case (req_addr)
        ADDR_SHOT_PERIOD: shot_period_reg <= req_data[19:0];
        ADDR_TRIG_DELAY:  trig_delay_reg  <= req_data[9:0];
        ADDR_SHOT_GROUPS: shot_groups_reg <= req_data[13:0];
        ADDR_DARK_AS:     dark_as_reg     <= req_data[13:0];
        ADDR_DARK_ST:     dark_st_reg     <= req_data[13:0];
        ADDR_ATTEN:       atten_reg       <= req_data[15:0];
        ADDR_GAMMA:       gamma_reg       <= req_data;
        default: ;
      endcase
    end
  end

  // The holding pair has no reset value
  always_ff @(posedge gclk) begin
    if (setting_write && (req_addr == ADDR_OFFSET_LO))
      offset_lo <= req_data;
    if (setting_write && (req_addr == ADDR_OFFSET_HI))
      offset_hi <= req_data;
  end

  // ==========================================================================
  // Working copies
  // ==========================================================================

  // start rises with the copies already loaded. It holds the gate open
  // itself, so it lasts one cycle even when a ring reset ends the access.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      shot_period <= '0;
      trig_delay  <= '0;
      shot_groups <= 14'd1;
      dark_as     <= '0;
      dark_st     <= '0;
      atten       <= '0;
      gamma       <= '0;
    end
    else begin
      start_pulse <= execute && start_ok;
      if (execute && start_ok) begin
        shot_period <= shot_period_reg;
        trig_delay  <= trig_delay_reg;
        shot_groups <= shot_groups_reg;
        dark_as     <= dark_as_reg;
        dark_st     <= dark_st_reg;
        atten       <= atten_reg;
        gamma       <= gamma_reg;
      end
    end
  end

  assign start = start_pulse;

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  // Ungated, because profile events arrive while the local gate is closed.
  // The clear and set terms come from the execute state, which lasts exactly
  // one clock with the gate open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag        <= 1'b0;
      offset_refused   <= 1'b0;
      start_ignored    <= 1'b0;
      profile_cut_flag <= 1'b0;
      floor_used       <= 1'b0;
    end
    else begin
      if (profile_done)
        done_flag <= 1'b1;
      else if (status_clear && req_data[8])
        done_flag <= 1'b0;

      if (execute && req_write && ((is_offset && (offset_locked || offset_beyond)) || (control_fill && !control_start && offset_locked)))
        offset_refused <= 1'b1;
      else if (status_clear && req_data[9])
        offset_refused <= 1'b0;

      if (execute && control_start && !control_fill && offset_locked)
        start_ignored <= 1'b1;
      else if (status_clear && req_data[10])
        start_ignored <= 1'b0;

      if (profile_cut)
        profile_cut_flag <= 1'b1;
      else if (status_clear && req_data[11])
        profile_cut_flag <= 1'b0;

      if (floor_start)
        floor_used <= 1'b1;
      else if (status_clear && req_data[12])
        floor_used <= 1'b0;
    end
  end

endmodule
