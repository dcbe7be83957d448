// =============================================================================
// dtsp_tb_ring.sv       Upstream ring node and returned packet monitor
// =============================================================================

`timescale 1ns/1ps

module dtsp_tb_ring
  import dtsp_tb_pkg::*;
(
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  longint     ring_cycle,
  input  longint     core_cycle,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam real SKEW       = 2.0;
  localparam int  TURNAROUND = 16;
  localparam int  IDLE_GAP   = 8;
  localparam int  LATE_LIMIT = 400;

  typedef enum { RESPONSE_REQUIRED, RESPONSE_FORBIDDEN, RESPONSE_OPTIONAL } response_rule_t;

  // Every variable starts from a stated value, because a gate-level run may
  // fill the bench's uninitialised variables at random.
  bit      checking                = 0;
  int      resets_seen             = 0;

  // Packets returned by the node
  packet_t received [$];
  longint  received_cycle [$];
  longint  received_core [$];
  int      byte_count              = 0;
  packet_t assembling              = '0;
  longint  assembling_cycle        = 0;
  longint  assembling_core         = 0;
  longint  last_output_cycle       = -100;

  // Request timing, for the caller
  longint  request_cycle           = -100;
  longint  request_core            = 0;
  longint  response_cycle          = 0;
  longint  response_core           = 0;

  int      packets_sent            = 0;
  int      packets_checked         = 0;
  int      turnaround_worst        = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data  = '0;
  end

  // ring_out_valid falls as the reset is asserted.
  always @(negedge rst_ring_n) begin
    resets_seen++;
    #0.1;
    if (checking && ring_out_valid !== 1'b0)
      fail("ring_out_valid still high after rst_ring_n fell");
  end

  // ===========================================================================
  // Monitor of ring_out
  // ===========================================================================

  always begin
    @(posedge clk_ring);
    #(SKEW);
    if (checking)
      monitor();
  end

  function automatic void monitor();
    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring cycle %0d: ring_out_valid high during ring reset", ring_cycle));
      byte_count        = 0;
      last_output_cycle = -100;
      return;
    end

    if (ring_out_valid === 1'b1) begin
      if (byte_count == 0) begin
        if (ring_cycle - last_output_cycle <= IDLE_GAP)
          fail($sformatf("ring cycle %0d: only %0d idle cycles between returned packets",
                         ring_cycle, ring_cycle - last_output_cycle - 1));
        assembling_cycle = ring_cycle;
        assembling_core  = core_cycle;
      end
      assembling        = {assembling[55:0], ring_out_data};
      byte_count        = byte_count + 1;
      last_output_cycle = ring_cycle;
      if (byte_count == 8) begin
        received.push_back(assembling);
        received_cycle.push_back(assembling_cycle);
        received_core.push_back(assembling_core);
        byte_count = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));
      if (byte_count != 0)
        fail($sformatf("ring cycle %0d: returned packet cut after %0d bytes", ring_cycle,
                       byte_count));
      byte_count = 0;
    end
  endfunction

  // Packets may only appear in answer to a request.
  function automatic void expect_quiet(string where);
    while (received.size() > 0) begin
      fail($sformatf("unexpected ring packet %h %s", received[0], where));
      void'(received.pop_front());
      void'(received_cycle.pop_front());
      void'(received_core.pop_front());
    end
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================

  // One process runs every request of the test sequences, so that the
  // sequences only post a request and wait for it. This keeps the simulator
  // from copying the driver into every call site.
  typedef enum { OP_IDLE, OP_SEND, OP_SEND_AT, OP_AWAIT, OP_TRANSACT, OP_ACCESS, OP_FORWARD,
                 OP_BURST } op_t;

  op_t            op           = OP_IDLE;
  bit             op_pending   = 0;
  packet_t        op_packet    = '0;
  response_rule_t op_rule      = RESPONSE_REQUIRED;
  int             op_idle      = 0;
  int             op_bytes     = 8;
  int             op_gap       = -1;
  int             op_resets    = 0;
  longint         op_cycle     = 0;
  packet_t        op_requests [$];
  packet_t        op_responses [$];
  bit             op_responded = 0;
  packet_t        op_response  = '0;

  always begin
    wait (op_pending);
    case (op)
      OP_IDLE:     do_idle(op_idle);
      OP_SEND:     do_send(op_packet, op_idle, op_bytes, op_gap);
      OP_SEND_AT:  do_send_at(op_packet, op_cycle);
      OP_AWAIT:    do_await(op_rule, op_resets, op_responded, op_response);
      OP_TRANSACT: do_transact(op_packet, op_rule, op_idle, op_responded, op_response);
      OP_ACCESS:   do_access(op_packet, op_rule, op_idle, op_responded, op_response);
      OP_FORWARD:  do_forward(op_packet);
      default:     do_burst(op_requests, op_idle, op_responses);
    endcase
    op_pending = 0;
  end

  task automatic post(op_t which);
    op         = which;
    op_pending = 1;
    wait (!op_pending);
  endtask

  task automatic next_cycle();
    @(posedge clk_ring);
    #(SKEW);
  endtask

  // Waiting loops look one nanosecond after the monitor has sampled.
  task automatic next_look();
    @(posedge clk_ring);
    #(SKEW + 1.0);
  endtask

  function automatic void drive_idle();
    ring_in_valid = 0;
    ring_in_data  = 8'($urandom);
  endfunction

  function automatic void drive_byte(logic [63:0] bytes, int position);
    ring_in_valid = 1;
    ring_in_data  = bytes[63 - 8 * position -: 8];
    request_cycle = ring_cycle;
    request_core  = core_cycle;
  endfunction

  task automatic do_idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      drive_idle();
    end
  endtask

  // Sends valid_bytes bytes of the packet after at least idle_cycles idle
  // cycles. One idle cycle is placed after gap_after bytes.
  task automatic do_send(packet_t packet, int idle_cycles, int valid_bytes, int gap_after);
    next_cycle();
    while (ring_cycle - request_cycle <= idle_cycles) begin
      drive_idle();
      next_cycle();
    end
    for (int i = 0; i < valid_bytes && i < 8; i++) begin
      if (i == gap_after) begin
        drive_idle();
        next_cycle();
      end
      drive_byte(packet, i);
      next_cycle();
    end
    packets_sent++;
    drive_idle();
  endtask

  task automatic do_send_at(packet_t packet, longint first_cycle);
    next_cycle();
    if (ring_cycle > first_cycle)
      fail($sformatf("ring packet planned for cycle %0d, now %0d", first_cycle, ring_cycle));
    while (ring_cycle < first_cycle) begin
      drive_idle();
      next_cycle();
    end
    for (int i = 0; i < 8; i++) begin
      drive_byte(packet, i);
      next_cycle();
    end
    packets_sent++;
    drive_idle();
  endtask

  // Waits for the answer to the request sent last.
  task automatic do_await(response_rule_t rule, int resets_before, output bit responded,
                          output packet_t response);
    longint waited;
    responded = 0;
    response  = '0;
    forever begin
      next_look();
      if (received.size() > 0)
        break;

      // A ring reset after the request clears the node, so nothing can come
      // back once it has been released.
      if (resets_seen != resets_before) begin
        if (rst_ring_n)
          break;
        continue;
      end
      waited = ring_cycle - request_cycle;
      if (rule == RESPONSE_REQUIRED && waited > LATE_LIMIT)
        break;
      if (rule != RESPONSE_REQUIRED && waited > 3 * TURNAROUND && byte_count == 0)
        break;
    end

    if (received.size() == 0) begin
      if (rule == RESPONSE_REQUIRED && resets_seen == resets_before)
        fail($sformatf("no ring response within %0d ring cycles", LATE_LIMIT));
      return;
    end

    responded      = 1;
    response       = received.pop_front();
    response_cycle = received_cycle.pop_front();
    response_core  = received_core.pop_front();
    if (rule == RESPONSE_FORBIDDEN)
      fail($sformatf("ring packet %h returned for a request that must be dropped", response));
    if (response_cycle - request_cycle > turnaround_worst)
      turnaround_worst = int'(response_cycle - request_cycle);
    if (response_cycle - request_cycle > TURNAROUND)
      fail($sformatf("ring turnaround %0d cycles, limit %0d", response_cycle - request_cycle,
                     TURNAROUND));
  endtask

  task automatic do_transact(packet_t request, response_rule_t rule, int idle_cycles,
                             output bit responded, output packet_t response);
    int resets_before;
    expect_quiet("before a request");
    resets_before = resets_seen;
    do_send(request, idle_cycles, 8, -1);
    do_await(rule, resets_before, responded, response);
  endtask

  task automatic do_access(packet_t request, response_rule_t rule, int idle_cycles,
                           output bit responded, output packet_t response);
    do_transact(request, rule, idle_cycles, responded, response);
    if (responded)
      check_executed(request, response);
  endtask

  task automatic do_forward(packet_t request);
    packet_t response;
    bit      responded;
    do_transact(request, RESPONSE_REQUIRED, IDLE_GAP, responded, response);
    if (!responded)
      return;
    packets_checked++;
    if (response !== forwarded(request))
      fail($sformatf("forwarded packet %h, expected %h", response, forwarded(request)));
  endtask

  // Requests sent with exactly gap idle cycles between them; the answers
  // must come back in order.
  task automatic do_burst(packet_t requests [$], int gap, output packet_t responses [$]);
    longint last_cycles [$];
    longint started;
    int     count = requests.size();
    expect_quiet("before a burst");
    responses.delete();
    foreach (requests[i]) begin
      do_send(requests[i], gap, 8, -1);
      last_cycles.push_back(request_cycle);
    end
    for (int i = 0; i < count; i++) begin
      started = ring_cycle;
      while (received.size() == 0 && ring_cycle - started < LATE_LIMIT)
        next_look();
      if (received.size() == 0) begin
        fail($sformatf("burst: %0d of %0d packets returned", i, count));
        return;
      end
      responses.push_back(received.pop_front());
      response_cycle = received_cycle.pop_front();
      void'(received_core.pop_front());
      if (response_cycle - last_cycles[i] > TURNAROUND)
        fail($sformatf("burst packet %0d: turnaround %0d cycles", i,
                       response_cycle - last_cycles[i]));
      if (response_cycle - last_cycles[i] > turnaround_worst)
        turnaround_worst = int'(response_cycle - last_cycles[i]);
    end
  endtask

  // ===========================================================================
  // Requests from the test sequences
  // ===========================================================================

  task automatic idle(int cycles);
    op_idle = cycles;
    post(OP_IDLE);
  endtask

  task automatic send(packet_t packet, int idle_cycles = IDLE_GAP, int valid_bytes = 8,
                      int gap_after = -1);
    op_packet = packet;
    op_idle   = idle_cycles;
    op_bytes  = valid_bytes;
    op_gap    = gap_after;
    post(OP_SEND);
  endtask

  task automatic send_at(packet_t packet, longint first_cycle);
    op_packet = packet;
    op_cycle  = first_cycle;
    post(OP_SEND_AT);
  endtask

  task automatic await_response(response_rule_t rule, output bit responded,
                                output packet_t response);
    op_rule   = rule;
    op_resets = resets_seen;
    post(OP_AWAIT);
    responded = op_responded;
    response  = op_response;
  endtask

  task automatic transact(packet_t request, response_rule_t rule, output bit responded,
                          output packet_t response);
    op_packet = request;
    op_rule   = rule;
    op_idle   = IDLE_GAP;
    post(OP_TRANSACT);
    responded = op_responded;
    response  = op_response;
  endtask

  task automatic forward(packet_t request);
    op_packet = request;
    post(OP_FORWARD);
  endtask

  task automatic burst(packet_t requests [$], int gap, output packet_t responses [$]);
    op_requests = requests;
    op_idle     = gap;
    post(OP_BURST);
    responses = op_responses;
  endtask

  // Register access by an executing request (HOP 0)
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output bit responded, output logic [1:0] status,
                        output logic [31:0] value,
                        input response_rule_t rule = RESPONSE_REQUIRED,
                        input int idle_cycles = IDLE_GAP);
    op_packet = make_request(write, addr, data);
    op_rule   = rule;
    op_idle   = idle_cycles;
    post(OP_ACCESS);
    responded = op_responded;
    status    = op_responded ? op_response.status : 2'b00;
    value     = op_responded ? op_response.data : 32'h0;
  endtask

  // ===========================================================================
  // Packet contents
  // ===========================================================================

  function automatic packet_t make_request(bit write, logic [15:0] addr, logic [31:0] data);
    packet_t request;
    request.status = RING_REQUEST;
    request.flags  = 5'($urandom);
    request.write  = write;
    request.hop    = 8'h00;
    request.addr   = addr;
    request.data   = write ? data : 32'($urandom);
    return request;
  endfunction

  // Fields that an executing node returns unchanged
  function automatic void check_executed(packet_t request, packet_t response);
    packets_checked++;
    if (response.flags !== request.flags || response.write !== request.write
        || response.hop !== request.hop || response.addr !== request.addr)
      fail($sformatf("ring response %h does not carry request %h", response, request));
    if (response.status != RING_DONE && response.status != RING_REFUSED)
      fail($sformatf("ring response %h to request %h has status %b", response, request,
                     response.status));
    if (request.write && response.data !== request.data)
      fail($sformatf("write response %h changed the data of %h", response, request));
    if (!request.write && response.status == RING_REFUSED && response.data !== request.data)
      fail($sformatf("refused read %h changed the data of %h", response, request));
  endfunction

  // A request for another node, or a packet that has been answered, passes
  // through with only HOP changed.
  function automatic packet_t forwarded(packet_t request);
    packet_t result = request;
    if (request.status == RING_REQUEST)
      result.hop = request.hop - 8'd1;
    return result;
  endfunction

endmodule
