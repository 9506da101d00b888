// Register ring master: sends 16-byte packets and checks what comes back round the ring
module me_tb_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  timeunit 1ns;
  timeprecision 1ps;

  import seacliff_tb_pkg::*;

  typedef struct packed {
    logic [15:0][7:0] bytes;
    logic [7:0]       length;
    logic [31:0]      first_cycle;
  } packet_t;

  me_tb_random random = new(4);
  logic [3:0] node_id = 4'd0;
  bit armed = 0;
  longint cycle = 0;

  // Transmit side
  logic [7:0] transmit [$];
  longint transmit_first_cycle = 0;
  bit sending = 0;
  bit in_flight = 0;
  int aborted = 0;

  // Receive side
  packet_t incoming = '0;
  packet_t received [$];
  logic [7:0] filler;

  // Request from the bench, served by the process at the end
  bit request_pending = 0;
  bit request_done = 1;
  int request_kind = RING_ACCESS;
  bit request_write = 0;
  logic [3:0] request_node = '0;
  logic [7:0] request_register = '0;
  logic [31:0] request_value = '0;
  int request_length = 16;
  logic [7:0] answer_status = '0;
  logic [31:0] answer_data = '0;

  initial begin
    ring_in_data = 8'd0;
    ring_in_frame = 0;
  end

  function automatic void seed(int unsigned value);
    random = new(value);
  endfunction

  // A packet queued while the ring is in reset goes out at the first falling
  // edge after release, so it reaches the node at the first rising edge.
  always @(negedge ring_clk) begin
    cycle++;
    filler = 8'(random.next());

    if (ring_out_frame === 1'b1 && armed) begin
      if (incoming.length == 0)
        incoming.first_cycle = 32'(cycle);
      if (incoming.length < 16)
        incoming.bytes[incoming.length] = ring_out_data;
      else
        fail("ring packet longer than 16 bytes came back");
      incoming.length++;
    end else if (incoming.length > 0) begin
      received.push_back(incoming);
      incoming = '0;
    end

    // A ring reset loses a packet once it has started, whether it is still
    // going out or on its way back; one queued before it waits
    if (!ring_rst_n) begin
      if (in_flight && (sending || transmit.size() == 0)) begin
        aborted++;
        transmit.delete();
        in_flight = 0;
      end
      sending = 0;
      received.delete();
      incoming = '0;
      ring_in_frame = 0;
      ring_in_data = 8'd0;
    end else if (transmit.size() > 0) begin
      if (!sending)
        transmit_first_cycle = cycle;
      sending = 1;
      ring_in_frame = 1;
      ring_in_data = transmit.pop_front();
    end else begin
      sending = 0;
      ring_in_frame = 0;
      ring_in_data = filler;
    end
  end

  // Sends `length` bytes of a packet and waits for what comes back
  task automatic exchange(input logic [15:0][7:0] bytes, input int length,
                          output packet_t answer, output bit lost);
    int start_aborted;
    int waited;

    start_aborted = aborted;
    for (int i = 0; i < length; i++)
      transmit.push_back(bytes[i]);
    in_flight = 1;

    answer = '0;
    lost = 1;
    waited = 0;
    while (waited < length + 8 && aborted == start_aborted) begin
      @(posedge ring_clk);
      if (ring_rst_n)
        waited++;
      if (received.size() > 0) begin
        answer = received.pop_front();
        lost = 0;
        break;
      end
    end
    if (aborted != start_aborted)
      lost = 1;
    in_flight = 0;
  endtask

  function automatic logic [15:0][7:0] build(bit write, logic [3:0] node, logic [7:0] register,
                                             logic [31:0] value);
    logic [15:0][7:0] bytes;
    for (int i = 0; i < 16; i++)
      bytes[i] = 8'(random.next());
    bytes[0] = {node, write, 3'b000};
    bytes[1] = register;
    for (int i = 0; i < 4; i++)
      bytes[2 + i] = value[8*i +: 8];
    bytes[11] = 8'h00;
    return bytes;
  endfunction

  // One register access. Status STATUS_ABORTED means that the packet was lost.
  task automatic access(input bit write, input logic [3:0] node, input logic [7:0] register,
                        input logic [31:0] value, output logic [7:0] status,
                        output logic [31:0] read_data);
    logic [15:0][7:0] bytes;
    packet_t answer;
    bit lost;

    bytes = build(write, node, register, value);
    exchange(bytes, 16, answer, lost);
    status = STATUS_ABORTED;
    read_data = '0;
    if (lost)
      return;

    if (answer.length != 16) begin
      fail($sformatf("ring packet came back with %0d bytes instead of 16", answer.length));
      return;
    end
    if (longint'(answer.first_cycle) != transmit_first_cycle + 1)
      fail($sformatf("ring packet came back after %0d ring cycles, not one",
                     longint'(answer.first_cycle) - transmit_first_cycle));
    for (int i = 0; i < 11; i++)
      if (answer.bytes[i] !== bytes[i])
        fail($sformatf("ring byte %0d changed from %h to %h (register %h)", i, bytes[i],
                       answer.bytes[i], register));

    status = answer.bytes[11];
    for (int i = 0; i < 4; i++)
      read_data[8*i +: 8] = answer.bytes[12 + i];

    if (node != node_id || write)
      for (int i = 12; i < 16; i++)
        if (answer.bytes[i] !== bytes[i])
          fail($sformatf("ring byte %0d of a %s changed from %h to %h", i,
                         node != node_id ? "packet for another node" : "write",
                         bytes[i], answer.bytes[i]));
    if (node != node_id && status !== STATUS_NONE)
      fail($sformatf("node %0d answered a packet for node %0d with status %h", node_id, node,
                     status));
  endtask

  // A read sent while the node may still be in reset. It may come back cut
  // short or unanswered, but an answered packet must carry the right data.
  // Bytes 2 to 10 are zero, so a node that takes one of them for a header sees
  // a read for node 0.
  task automatic access_after_reset(input logic [3:0] node, input logic [7:0] register,
                                    input logic [31:0] expected_value);
    logic [15:0][7:0] bytes;
    packet_t answer;
    bit lost;
    logic [31:0] read_data;

    bytes = build(0, node, register, 32'd0);
    for (int i = 2; i < 11; i++)
      bytes[i] = 8'h00;
    exchange(bytes, 16, answer, lost);
    if (lost || answer.length != 16 || answer.bytes[0] !== bytes[0])
      return;
    for (int i = 0; i < 4; i++)
      read_data[8*i +: 8] = answer.bytes[12 + i];
    if (answer.bytes[11] == STATUS_DONE && read_data !== expected_value)
      fail($sformatf("first ring read after reset gave %h instead of %h", read_data,
                     expected_value));
    else if (answer.bytes[11] != STATUS_DONE && answer.bytes[11] != STATUS_NONE)
      fail($sformatf("first ring read after reset came back with status %h",
                     answer.bytes[11]));
  endtask

  // The bench posts one request at a time and waits for request_done. The
  // process below works on rising edges and the transmit side on falling
  // ones, so that neither depends on the order of processes within a time step.
  function automatic void post(int kind, bit write, logic [3:0] node, logic [7:0] register,
                               logic [31:0] value, int length);
    request_kind = kind;
    request_write = write;
    request_node = node;
    request_register = register;
    request_value = value;
    request_length = length;
    request_done = 0;
    request_pending = 1;
  endfunction

  initial
    forever begin
      @(posedge ring_clk);
      if (request_pending) begin
        request_pending = 0;
        case (request_kind)
          RING_ACCESS:
            access(request_write, request_node, request_register, request_value, answer_status,
                   answer_data);
          RING_SHORT_PACKET:
            short_packet(request_write, request_node, request_register, request_value,
                         request_length);
          default:
            access_after_reset(request_node, request_register, request_value);
        endcase
        request_done = 1;
      end
    end

  // A packet cut short after `length` bytes; nothing may come back but the bytes sent
  task automatic short_packet(input bit write, input logic [3:0] node,
                              input logic [7:0] register, input logic [31:0] value,
                              input int length);
    logic [15:0][7:0] bytes;
    packet_t answer;
    bit lost;

    bytes = build(write, node, register, value);
    exchange(bytes, length, answer, lost);
    if (lost || answer.length != 8'(length)) begin
      fail($sformatf("a %0d-byte ring packet came back with %0d bytes", length, answer.length));
      return;
    end
    for (int i = 0; i < length; i++)
      if (answer.bytes[i] !== bytes[i])
        fail($sformatf("ring byte %0d of a %0d-byte packet changed from %h to %h", i, length,
                       bytes[i], answer.bytes[i]));
  endtask

endmodule
