// ============================================================================
// dtsp_ring_node.sv
// Register ring node, store and forward
// ============================================================================

module dtsp_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // core handshake
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic        ack_refused,
  input  logic [31:0] ack_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] STATUS_REQUEST = 2'b00;
  localparam logic [1:0] STATUS_DONE    = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  localparam int READY_CYCLES = 2;
  localparam int OUTPUT_GAP   = 8;

  typedef enum logic [1:0] {
    PACKET_EMPTY  = 2'd0,
    PACKET_DECIDE = 2'd1,
    PACKET_ACCESS = 2'd2,
    PACKET_READY  = 2'd3
  } packet_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_alive;
  logic ack_sync;

  dtsp_sync #(.WIDTH(1), .STAGES(2)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  dtsp_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Receiver
  // ==========================================================================

  // The receiver listens from the fourth edge after rst_ring_n rises (two
  // in the reset synchronizer, two here), and it takes a packet only from a
  // rising ring_in_valid. A packet whose first byte comes earlier is
  // skipped to its end.
  logic [1:0]  ready_count;
  logic        listening;
  logic        skip;
  logic [2:0]  byte_count;
  logic [55:0] assembly;
  logic        packet_in;
  logic [63:0] packet_word;

  assign listening   = (ready_count == 2'(READY_CYCLES));
  assign packet_in   = ring_in_valid && listening && !skip && (byte_count == 3'd7);
  assign packet_word = {assembly, ring_in_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      skip        <= 1'b1;
      byte_count  <= '0;
    end
    else begin
      if (!listening)
        ready_count <= ready_count + 2'd1;

      if (!ring_in_valid) begin
        skip       <= 1'b0;
        byte_count <= '0;
      end
      else if (!listening || skip) begin
        skip <= 1'b1;
      end
      else begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid)
      assembly <= {assembly[47:0], ring_in_data};
  end

  // ==========================================================================
  // Packet
  // ==========================================================================

  packet_t     packet_state;
  logic [7:0]  command;
  logic [7:0]  hop;
  logic [15:0] address;
  logic [31:0] data;
  logic        output_free;
  logic        handshake_idle;

  assign req_write = command[0];
  assign req_addr  = address;
  assign req_data  = data;

  // A new request waits until the previous one has returned to zero
  assign handshake_idle = !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= PACKET_EMPTY;
      req          <= 1'b0;
    end
    else begin
      case (packet_state)
        PACKET_EMPTY: begin
          if (packet_in)
            packet_state <= PACKET_DECIDE;
        end
        PACKET_DECIDE: begin
          if (command[7:6] != STATUS_REQUEST || hop != 8'd0 || !core_alive) begin
            packet_state <= PACKET_READY;
          end
          else if (handshake_idle) begin
            packet_state <= PACKET_ACCESS;
            req          <= 1'b1;
          end
        end
        PACKET_ACCESS: begin
          if (ack_sync || !core_alive) begin
            packet_state <= PACKET_READY;
            req          <= 1'b0;
          end
        end
        PACKET_READY: begin
          if (output_free)
            packet_state <= PACKET_EMPTY;
        end
      endcase
    end
  end

  // Fields are held from the last byte until the packet leaves, which
  // covers the whole request phase of the handshake.
  always_ff @(posedge clk) begin
    if (packet_state == PACKET_EMPTY && packet_in) begin
      command <= packet_word[63:56];
      hop     <= packet_word[55:48];
      address <= packet_word[47:32];
      data    <= packet_word[31:0];
    end
    else if (packet_state == PACKET_DECIDE && command[7:6] == STATUS_REQUEST) begin
      if (hop != 8'd0)
        hop <= hop - 8'd1;
      else if (!core_alive)
        command[7:6] <= STATUS_REFUSED;
    end
    else if (packet_state == PACKET_ACCESS) begin
      if (ack_sync) begin
        command[7:6] <= ack_refused ? STATUS_REFUSED : STATUS_DONE;
        if (!ack_refused && !command[0])
          data <= ack_data;
      end
      else if (!core_alive) begin
        command[7:6] <= STATUS_REFUSED;
      end
    end
  end

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  logic [55:0] shifter;
  logic [2:0]  bytes_left;
  logic [3:0]  gap_count;

  assign output_free = (packet_state == PACKET_READY) && !ring_out_valid && (gap_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      bytes_left     <= '0;
      gap_count      <= '0;
    end
    else begin
      if (output_free) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= command;
        bytes_left     <= 3'd7;
      end
      else if (bytes_left != 3'd0) begin
        ring_out_data <= shifter[55:48];
        bytes_left    <= bytes_left - 3'd1;
      end
      else if (ring_out_valid) begin
        ring_out_valid <= 1'b0;
        ring_out_data  <= '0;
        gap_count      <= 4'(OUTPUT_GAP - 1);
      end
      else if (gap_count != 4'd0) begin
        gap_count <= gap_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free)
      shifter <= {hop, address, data};
    else
      shifter <= {shifter[47:0], 8'd0};
  end

endmodule
