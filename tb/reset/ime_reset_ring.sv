// Ring sender and monitor for reset tests
`timescale 1ns/1ps

module ime_reset_ring #(
  parameter int  PACKET_DEPTH = 4096,
  parameter real PERIOD_NS = 5.0
) (
  input  logic       cfg_clk,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // Latency from the edge that takes a byte to the edge at which it is seen on ring_out
  localparam int LATENCY = 2;
  localparam int HISTORY = 8;

  // Edges before the node's first reset has acted are not judged
  localparam int START_EDGES = 4;

  // Edge count and times
  longint  cycle = 0;
  realtime edge_time [HISTORY];
  longint  driven_upto = 0;

  // Bytes waiting to be sent, by the edge that takes them
  bit         scheduled [longint];
  logic [7:0] scheduled_data [longint];
  int         scheduled_packet [longint];
  int         scheduled_index [longint];

  // Byte on ring_in and the bytes the node took lately
  int         drive_packet = -1;
  int         drive_index = 0;
  bit         taken_valid [HISTORY];
  int         taken_packet [HISTORY];
  int         taken_index [HISTORY];

  // Packets and what left the node of each
  int         packets = 0;
  logic [7:0] packet_byte [PACKET_DEPTH][3];
  longint     packet_cycle [PACKET_DEPTH];
  bit         out_seen [PACKET_DEPTH][3];
  logic [7:0] out_byte [PACKET_DEPTH][3];
  realtime    out_time [PACKET_DEPTH][3];

  // Window in which the node must send nothing, and the downstream framer
  bit         quiet_on = 1'b0;
  realtime    quiet_from = 0.0;
  realtime    quiet_to = 0.0;
  bit         frame_on = 1'b0;
  realtime    frame_from = 0.0;
  int         frame_count = 0;
  int         frame_packet = -1;
  int         frame_errors = 0;

  int         errors = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int i = 0; i < HISTORY; i++) begin
      edge_time[i] = 0.0;
      taken_valid[i] = 1'b0;
      taken_packet[i] = -1;
      taken_index[i] = 0;
    end
  end

  // Drive the byte for the next edge
  // Bytes change on the falling edge, half a cycle from the node's sampling edge.
  always @(negedge cfg_clk) begin
    longint target;
    target = cycle + 1;
    if (scheduled.exists(target)) begin
      ring_in_valid = 1'b1;
      ring_in_data = scheduled_data[target];
      drive_packet = scheduled_packet[target];
      drive_index = scheduled_index[target];
      scheduled.delete(target);
      scheduled_data.delete(target);
      scheduled_packet.delete(target);
      scheduled_index.delete(target);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      drive_packet = -1;
      drive_index = 0;
    end
    driven_upto = target;
  end

  // Log what the node takes and attribute what it sends
  // A byte seen on ring_out at edge c was registered at edge c - 1 from the byte taken at
  // edge c - 2, so every byte out is traced back to its packet and its place in it.
  always @(posedge cfg_clk) begin
    int      slot;
    int      source;
    int      packet;
    int      index;
    realtime registered;
    cycle = cycle + 1;
    slot = int'(cycle % HISTORY);
    edge_time[slot] = $realtime;
    taken_valid[slot] = ring_in_valid;
    taken_packet[slot] = ring_in_valid ? drive_packet : -1;
    taken_index[slot] = drive_index;

    if (cycle > START_EDGES && $isunknown(ring_out_valid)) begin
      fail($sformatf("ring_out_valid is unknown at edge %0d", cycle));
    end else if (cycle > START_EDGES && ring_out_valid) begin
      source = int'((cycle - LATENCY) % HISTORY);
      registered = edge_time[int'((cycle - 1) % HISTORY)];
      packet = taken_packet[source];
      index = taken_index[source];
      if (quiet_on && registered > quiet_from && registered < quiet_to) begin
        fail($sformatf("byte %h left the node at %0t, inside the configuration reset", ring_out_data, registered));
      end
      if (!taken_valid[source] || packet < 0) begin
        fail($sformatf("byte %h on ring_out at edge %0d with no byte taken two edges before", ring_out_data, cycle));
      end else begin
        out_seen[packet][index] = 1'b1;
        out_byte[packet][index] = ring_out_data;
        out_time[packet][index] = registered;
      end
      if (frame_on && $realtime > frame_from) begin
        frame_byte(packet, index);
      end
    end
  end

  // Frame bytes three at a time as a downstream node would
  task automatic frame_byte(input int packet, input int index);
    int place;
    place = frame_count % 3;
    frame_count++;
    if (place == 0) begin
      frame_packet = packet;
    end
    if (packet < 0) begin
      frame_errors++;
      fail($sformatf("downstream framing lost: byte %0d of a frame was sent by no packet", place));
    end else if (index != place || packet != frame_packet) begin
      frame_errors++;
      if (frame_errors <= 4) begin
        fail($sformatf("downstream framing lost: byte %0d of a frame is byte %0d of packet %0d (%h %h %h)", place,
                       index, packet, packet_byte[packet][0], packet_byte[packet][1], packet_byte[packet][2]));
      end
    end
  endtask

  // Report a ring error
  // The run goes on, so that every failing step is reported, and the verdict counts the errors.
  task automatic fail(input string message);
    errors++;
    $display("[%0t] ring: error: %s", $realtime, message);
  endtask

  // Give the first edge that can still take a newly scheduled byte
  function automatic longint earliest();
    return driven_upto + 1;
  endfunction

  // Give the time of an edge, past or to come
  function automatic realtime time_of(input longint edge_number);
    return edge_time[int'(cycle % HISTORY)] + real'(edge_number - cycle) * PERIOD_NS;
  endfunction

  // Forget the packets of the last test step
  task automatic restart();
    packets = 0;
  endtask

  // Schedule the first bytes of a packet from a given edge on
  task automatic send(input longint at, input logic [7:0] header, input logic [7:0] address,
                      input logic [7:0] data, input int length, output int packet);
    logic [7:0] bytes [3];
    if (packets == PACKET_DEPTH) begin
      fail($sformatf("more than %0d packets in one step", PACKET_DEPTH));
      $finish;
    end
    if (at <= driven_upto) begin
      fail($sformatf("packet %h %h %h scheduled for edge %0d, which is already driven", header, address, data, at));
    end
    packet = packets;
    packets++;
    bytes = '{header, address, data};
    packet_cycle[packet] = at;
    for (int i = 0; i < 3; i++) begin
      packet_byte[packet][i] = bytes[i];
      out_seen[packet][i] = 1'b0;
      out_byte[packet][i] = 8'hxx;
      out_time[packet][i] = 0.0;
      if (i < length) begin
        if (scheduled.exists(at + i)) begin
          fail($sformatf("two bytes scheduled for edge %0d", at + i));
        end
        scheduled[at + i] = 1'b1;
        scheduled_data[at + i] = bytes[i];
        scheduled_packet[at + i] = packet;
        scheduled_index[at + i] = i;
      end
    end
  endtask

  // Schedule a whole packet
  task automatic put(input longint at, input logic [7:0] header, input logic [7:0] address,
                     input logic [7:0] data, output int packet);
    send(at, header, address, data, 3, packet);
  endtask

  // Wait until a given edge has passed
  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number) begin
      @(negedge cfg_clk);
    end
  endtask

  // Wait until every byte of a packet that can leave the node has been seen
  task automatic settle(input int packet);
    wait_edge(packet_cycle[packet] + 2 + LATENCY + 1);
  endtask

  // Count the bytes of a packet seen on ring_out
  function automatic int out_count(input int packet);
    return int'(out_seen[packet][0]) + int'(out_seen[packet][1]) + int'(out_seen[packet][2]);
  endfunction

  // Check the reply to a packet that the node takes
  // A read's data byte is compared under a mask; a write's must come back as sent.
  task automatic check_reply(input int packet, input bit refused, input logic [7:0] value,
                             input logic [7:0] mask, input string what);
    logic [7:0] header;
    header = {1'b1, packet_byte[packet][0][6], 5'b00000, refused};
    settle(packet);
    if (out_count(packet) != 3) begin
      fail($sformatf("%s: packet %h %h %h got %0d of 3 reply bytes", what, packet_byte[packet][0],
                     packet_byte[packet][1], packet_byte[packet][2], out_count(packet)));
    end else if (out_byte[packet][0] !== header || out_byte[packet][1] !== packet_byte[packet][1]) begin
      fail($sformatf("%s: packet %h %h %h was answered %h %h %h, expected header %h", what, packet_byte[packet][0],
                     packet_byte[packet][1], packet_byte[packet][2], out_byte[packet][0], out_byte[packet][1],
                     out_byte[packet][2], header));
    end else if (packet_byte[packet][0][6] && out_byte[packet][2] !== packet_byte[packet][2]) begin
      fail($sformatf("%s: write %h %h %h came back with data %h", what, packet_byte[packet][0], packet_byte[packet][1],
                     packet_byte[packet][2], out_byte[packet][2]));
    end else if (!packet_byte[packet][0][6] && (out_byte[packet][2] & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, packet_byte[packet][1],
                     out_byte[packet][2], value, mask));
    end
  endtask

  // Check that no byte of a packet left the node after a given time
  task automatic check_lost(input int packet, input realtime after, input string what);
    settle(packet);
    for (int i = 0; i < 3; i++) begin
      if (out_seen[packet][i] && out_time[packet][i] > after) begin
        fail($sformatf("%s: byte %0d of packet %h %h %h left the node as %h at %0t", what, i, packet_byte[packet][0],
                       packet_byte[packet][1], packet_byte[packet][2], out_byte[packet][i], out_time[packet][i]));
      end
    end
  endtask

  // Write a register and check the reply
  task automatic write(input logic [7:0] address, input logic [7:0] data);
    int packet;
    put(earliest(), 8'h40, address, data, packet);
    check_reply(packet, 1'b0, 8'h00, 8'h00, $sformatf("write of %h", address));
  endtask

  // Read a register
  task automatic read(input logic [7:0] address, output logic [7:0] value);
    int packet;
    put(earliest(), 8'h00, address, 8'h00, packet);
    check_reply(packet, 1'b0, 8'h00, 8'h00, $sformatf("read of %h", address));
    value = out_byte[packet][2];
  endtask

  // Read a register and compare it under a mask
  task automatic read_check(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask,
                            input string what);
    int packet;
    put(earliest(), 8'h00, address, 8'h00, packet);
    check_reply(packet, 1'b0, expected, mask, what);
  endtask

  // Watch for bytes that leave the node inside a window
  task automatic quiet(input realtime from, input realtime to);
    quiet_on = 1'b1;
    quiet_from = from;
    quiet_to = to;
  endtask

  // Frame ring_out bytes from a given time on
  task automatic frame(input realtime from);
    frame_on = 1'b1;
    frame_from = from;
    frame_count = 0;
    frame_packet = -1;
  endtask

  // Stop the window checks
  task automatic unwatch();
    quiet_on = 1'b0;
    if (frame_on && frame_count % 3 != 0) begin
      fail($sformatf("downstream framing ended inside a frame after %0d bytes", frame_count));
    end
    frame_on = 1'b0;
  endtask

endmodule
