// Register ring master for the node under test, with a ring_out monitor.
// Bytes are driven on the falling edge of clk_ring, so a byte queued just
// after a rising edge is taken by the node at the next rising edge. Every
// byte that the node must pass on is expected on ring_out one edge later,
// and every read addressed to the node must be answered within 12 edges.
module tb_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);
  import tb_pkg::*;

  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] DESCRIPTOR = 2'd3;

  localparam int RESPONSE_LATENCY = 12;
  localparam int RESET_QUIET_FROM = 8;
  localparam int RESET_QUIET_TO = 16;
  localparam int FIRST_PACKET_AFTER_RESET = 24;

  typedef struct packed {
    logic [7:0] data;
    logic       forward;
    logic [7:0] forward_data;
    logic       read_end;
    logic       packet_start;
    logic       packet_end;
  } ring_byte_t;

  typedef struct packed {
    logic [7:0]   header;
    logic [127:0] payload;
    logic [4:0]   length;
  } packet_t;

  packet_t    posted[$];
  ring_byte_t tx_queue[$];
  ring_byte_t arriving;
  logic       arriving_valid = 0;

  int unsigned edges = 0;
  int unsigned queued_packets = 0;
  int unsigned sent_packets = 0;
  event        packet_end_event;

  int          gap_percent = 0;
  logic [31:0] random_state = 32'h2545_F491;
  bit          checks_on = 0;

  // forwards still due on ring_out
  logic [7:0]  forward_data_queue[$];
  int unsigned forward_edge_queue[$];

  // response to the outstanding read
  bit          response_wanted = 0;
  int unsigned response_deadline = 0;
  int          response_position = -1;
  logic [31:0] response_data = 0;
  logic [31:0] response_result = 0;
  bit          response_good = 0;
  int unsigned response_events = 0;

  // ring reset bookkeeping
  int          edges_after_rise = -1;
  bit          reset_seen = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  function automatic int random_percent();
    random_state = xorshift(random_state);
    return int'(random_state % 100);
  endfunction

  function automatic void seed(logic [31:0] value);
    random_state = xorshift(value ^ 32'h5851_F42D);
  endfunction

  // Driver

  always @(negedge clk_ring) begin
    random_state = xorshift(random_state);
    if (tx_queue.size() == 0 && posted.size() != 0)
      expand_packet(posted.pop_front());
    if (tx_queue.size() != 0 && !(gap_percent != 0 && random_percent() < gap_percent)) begin
      arriving = tx_queue.pop_front();
      arriving_valid = 1;
      ring_in_valid <= 1'b1;
      ring_in_data <= arriving.data;
    end else begin
      arriving_valid = 0;
      ring_in_valid <= 1'b0;
      ring_in_data <= random_state[7:0];
    end
  end

  // The node forwards every byte of a response, and every byte of another
  // packet whose hop count is not 0 with the hop count lowered by one.
  function automatic void expand_packet(packet_t packet);
    ring_byte_t item;
    logic [1:0] kind;
    logic [5:0] hops;
    bit forward;
    kind = packet.header[7:6];
    hops = packet.header[5:0];
    forward = (kind == RESPONSE) || (hops != 0);
    for (int i = 0; i <= int'(packet.length); i++) begin
      item = '0;
      item.data = (i == 0) ? packet.header : packet.payload[8 * (i - 1) +: 8];
      item.forward = forward;
      item.forward_data = item.data;
      if (i == 0 && kind != RESPONSE && hops != 0)
        item.forward_data = {kind, hops - 6'd1};
      item.read_end = (kind == READ) && (hops == 0) && (i == int'(packet.length));
      item.packet_start = (i == 0);
      item.packet_end = (i == int'(packet.length));
      tx_queue.push_back(item);
    end
  endfunction

  // Node input bookkeeping and ring_out monitor

  always @(posedge clk_ring) begin
    edges = edges + 1;

    if (!rst_ring_n) begin
      edges_after_rise = 0;
      reset_seen = 1;
      forward_data_queue.delete();
      forward_edge_queue.delete();
      if (response_wanted || response_position >= 0) begin
        response_wanted = 0;
        response_position = -1;
        response_good = 0;
        response_events++;
      end
    end else if (edges_after_rise >= 0) begin
      edges_after_rise++;
      if (edges_after_rise > 1000)
        edges_after_rise = -1;
    end

    if (checks_on && edges_after_rise >= RESET_QUIET_FROM && edges_after_rise <= RESET_QUIET_TO && ring_out_valid)
      fail($sformatf("ring_out_valid high %0d clk_ring cycles after rst_ring_n rose", edges_after_rise));

    // byte taken by the node at this edge
    if (arriving_valid && rst_ring_n) begin
      if (arriving.packet_start && reset_seen && edges_after_rise >= 1 && edges_after_rise < FIRST_PACKET_AFTER_RESET)
        fail($sformatf("bench sent a header %0d cycles after the ring reset, before the node must take packets",
                       edges_after_rise));
      if (arriving.forward) begin
        forward_data_queue.push_back(arriving.forward_data);
        forward_edge_queue.push_back(edges + 1);
      end
      if (arriving.read_end) begin
        response_wanted = 1;
        response_deadline = edges + RESPONSE_LATENCY;
      end
    end
    if (arriving_valid && arriving.packet_end) begin
      sent_packets++;
      ->packet_end_event;
    end
    arriving_valid = 0;

    if (rst_ring_n && checks_on)
      monitor_output();
  end

  task automatic monitor_output();
    if (response_position >= 0) begin
      // A response is being sent. Bytes that would have been forwarded now are dropped.
      while (forward_edge_queue.size() != 0 && forward_edge_queue[0] <= edges) begin
        void'(forward_data_queue.pop_front());
        void'(forward_edge_queue.pop_front());
      end
      if (!ring_out_valid) begin
        fail($sformatf("response broken off after %0d data bytes", response_position));
        response_position = -1;
        response_good = 0;
        response_events++;
      end else begin
        response_data[8 * response_position +: 8] = ring_out_data;
        response_position++;
        if (response_position == 4) begin
          response_position = -1;
          response_result = response_data;
          response_good = 1;
          response_events++;
        end
      end
    end else if (forward_edge_queue.size() != 0 && forward_edge_queue[0] == edges) begin
      logic [7:0] expected;
      expected = forward_data_queue.pop_front();
      void'(forward_edge_queue.pop_front());
      if (!ring_out_valid)
        fail($sformatf("forwarded byte 0x%02h missing on ring_out", expected));
      else if (ring_out_data !== expected)
        fail($sformatf("forwarded byte 0x%02h expected on ring_out, got 0x%02h", expected, ring_out_data));
    end else if (ring_out_valid) begin
      if (response_wanted && ring_out_data == 8'h80) begin
        response_wanted = 0;
        response_position = 0;
      end else begin
        fail($sformatf("unexpected byte 0x%02h on ring_out", ring_out_data));
      end
    end
    if (forward_edge_queue.size() != 0 && forward_edge_queue[0] < edges) begin
      fail("forwarding expectation out of order");
      forward_data_queue.delete();
      forward_edge_queue.delete();
    end
    if (response_wanted && edges >= response_deadline) begin
      fail($sformatf("no response within %0d clk_ring cycles of the read", RESPONSE_LATENCY));
      response_wanted = 0;
      response_good = 0;
      response_events++;
    end
  endtask

  // Packets

  function automatic void post(logic [7:0] header, logic [127:0] payload, int length);
    posted.push_back('{header: header, payload: payload, length: 5'(length)});
    queued_packets++;
  endfunction

  task automatic flush();
    wait (sent_packets == queued_packets);
  endtask

  function automatic void queue_write(logic [7:0] address, logic [31:0] data, logic [5:0] hops = 0);
    post({WRITE, hops}, {88'h0, data, address}, 5);
  endfunction

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    queue_write(address, data);
    flush();
  endtask

  int unsigned read_events_before = 0;

  // A read addressed to this node. The master keeps one read outstanding.
  task automatic start_read(logic [7:0] address);
    flush();
    read_events_before = response_events;
    post({READ, 6'd0}, {120'h0, address}, 1);
  endtask

  task automatic finish_read(output logic [31:0] data);
    wait (response_events != read_events_before);
    data = response_good ? response_result : 32'hDEAD_DEAD;
    if (!response_good)
      fail("read got no good response");
  endtask

  // Reads run in a process of their own, so that each call stays small
  // where the simulator copies it into the caller.
  logic [7:0]  read_address = 0;
  logic [31:0] read_data = 0;
  int unsigned read_requests = 0;
  int unsigned reads_done = 0;

  initial begin : reader
    forever begin
      wait (reads_done != read_requests);
      start_read(read_address);
      finish_read(read_data);
      reads_done++;
    end
  end

  task automatic read_reg(logic [7:0] address, output logic [31:0] data);
    read_address = address;
    read_requests++;
    wait (reads_done == read_requests);
    data = read_data;
  endtask

  function automatic void queue_descriptor(logic [127:0] descriptor, logic [5:0] hops = 0);
    post({DESCRIPTOR, hops}, descriptor, 16);
  endfunction

  task automatic write_descriptor(logic [127:0] descriptor);
    queue_descriptor(descriptor);
    flush();
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_ring);
  endtask

endmodule
