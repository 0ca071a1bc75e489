// Register ring node. Each byte on ring_in is parsed by the packet type and
// hop count of its header. Packets for other nodes are forwarded one cycle
// later with the hop count lowered, and packets with hop count 0 act here: a
// write sets a register, a read is answered with a response packet, and the
// bytes of a descriptor go straight into the descriptor queue. While a
// response is being sent, forwarded bytes are dropped.

module ring_slave (
  input  logic             clk_ring,
  input  logic             ring_reset,

  // ring ports
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  // descriptor queue
  output logic             desc_write_start,
  output logic             desc_write_valid,
  output logic [3:0]       desc_write_index,
  output logic [7:0]       desc_write_byte,
  input  logic [2:0]       desc_free,
  input  logic             desc_overflow,

  // frame registers and control
  output logic [15:0][7:0] staging_weight,
  output logic [23:0]      staging_tolerance,
  output logic             commit_write,
  output logic             restart_write,
  input  logic             commit_pending,

  // core status read
  output logic             status_request,
  input  logic             status_done,
  input  logic             status_held,
  input  logic [12:0]      snapshot_tile,
  input  logic             snapshot_halted,
  input  logic             snapshot_desc_dropped,
  input  logic             snapshot_pix_framing,
  input  logic             snapshot_hist_framing,
  input  logic [15:0]      snapshot_splat_drops
);

  localparam logic [1:0] PACKET_WRITE      = 2'd0;
  localparam logic [1:0] PACKET_READ       = 2'd1;
  localparam logic [1:0] PACKET_RESPONSE   = 2'd2;
  localparam logic [1:0] PACKET_DESCRIPTOR = 2'd3;

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0] ADDRESS_CORE_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SPLAT_DROPS = 8'h05;
  localparam logic [7:0] ADDRESS_TOLERANCE   = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h5457_0200;

  localparam logic [23:0]      TOLERANCE_RESET = 24'h01_0000;
  localparam logic [127:0] WEIGHT_RESET = {
    8'd16, 8'd17, 8'd18, 8'd20, 8'd21, 8'd23, 8'd26, 8'd28,
    8'd32, 8'd37, 8'd43, 8'd51, 8'd64, 8'd85, 8'd128, 8'd255
  };

  localparam logic [7:0] RESPONSE_HEADER = 8'h80;

  logic reset;

  always_ff @(posedge clk_ring)
    reset <= ring_reset;

  // Packet parser
  logic [4:0] bytes_left;
  logic [3:0] byte_index;
  logic [1:0] packet_type;
  logic       packet_local;
  logic       is_header;
  logic [1:0] header_type;
  logic [5:0] header_hop;
  logic       header_local;
  logic [4:0] header_length;

  assign is_header    = bytes_left == 5'd0;
  assign header_type  = ring_in_data[7:6];
  assign header_hop   = ring_in_data[5:0];
  assign header_local = header_type != PACKET_RESPONSE && header_hop == 6'd0;

  always_comb begin
    case (header_type)
      PACKET_WRITE:    header_length = 5'd5;
      PACKET_READ:     header_length = 5'd1;
      PACKET_RESPONSE: header_length = 5'd4;
      default:         header_length = 5'd16;
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      bytes_left <= 5'd0;
    end else if (ring_in_valid) begin
      if (is_header) begin
        bytes_left   <= header_length;
        byte_index   <= 4'd0;
        packet_type  <= header_type;
        packet_local <= header_local;
      end else begin
        bytes_left <= bytes_left - 5'd1;
        byte_index <= byte_index + 4'd1;
      end
    end
  end

  logic body_local;
  logic write_address_byte;
  logic write_last;
  logic read_address_byte;
  logic descriptor_byte;

  assign body_local         = ring_in_valid && !is_header && packet_local;
  assign write_address_byte = body_local && packet_type == PACKET_WRITE && byte_index == 4'd0;
  assign write_last         = body_local && packet_type == PACKET_WRITE && byte_index == 4'd4;
  assign read_address_byte  = body_local && packet_type == PACKET_READ;
  assign descriptor_byte    = body_local && packet_type == PACKET_DESCRIPTOR;

  // Write packet address and the data bytes that any register uses
  logic [7:0]  write_address;
  logic [23:0] write_data;

  always_ff @(posedge clk_ring) begin
    if (write_address_byte)
      write_address <= ring_in_data;
    if (body_local && packet_type == PACKET_WRITE) begin
      case (byte_index)
        4'd1:    write_data[7:0]   <= ring_in_data;
        4'd2:    write_data[15:8]  <= ring_in_data;
        4'd3:    write_data[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Registers
  logic overflow;
  logic overflow_clear;

  assign overflow_clear = write_last && write_address == ADDRESS_STATUS && write_data[8];

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      staging_tolerance <= TOLERANCE_RESET;
      staging_weight    <= WEIGHT_RESET;
    end else if (write_last) begin
      if (write_address == ADDRESS_TOLERANCE)
        staging_tolerance <= write_data;
      if (write_address[7:4] == 4'h1)
        staging_weight[write_address[3:0]] <= write_data[7:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset)
      overflow <= 1'b0;
    else if (desc_overflow)
      overflow <= 1'b1;
    else if (overflow_clear)
      overflow <= 1'b0;
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      commit_write  <= 1'b0;
      restart_write <= 1'b0;
    end else begin
      commit_write  <= write_last && write_address == ADDRESS_CONTROL && write_data[1];
      restart_write <= write_last && write_address == ADDRESS_CONTROL && write_data[0];
    end
  end

  // Descriptor bytes
  always_ff @(posedge clk_ring) begin
    if (reset) begin
      desc_write_start <= 1'b0;
      desc_write_valid <= 1'b0;
    end else begin
      desc_write_start <= ring_in_valid && is_header && header_local
                          && header_type == PACKET_DESCRIPTOR;
      desc_write_valid <= descriptor_byte;
    end
  end

  always_ff @(posedge clk_ring) begin
    desc_write_index <= byte_index;
    desc_write_byte  <= ring_in_data;
  end

  // Reads. A read waits while a response is still going out, and a read of
  // the core's registers waits for the status handshake.
  logic        read_pending;
  logic [7:0]  read_address;
  logic        read_core;
  logic        status_waiting;
  logic [2:0]  response_left;
  logic        response_start;
  logic        response_load;
  logic [31:0] register_value;
  logic [31:0] core_value;
  logic [31:0] response_value;

  assign read_core = read_address == ADDRESS_CORE_STATUS
                     || read_address == ADDRESS_SPLAT_DROPS;

  assign response_start = read_pending && !status_waiting && response_left == 3'd0;
  assign response_load  = (response_start && !read_core) || (status_waiting && status_done);

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      read_pending   <= 1'b0;
      status_waiting <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_request <= response_start && read_core;
      if (read_address_byte)
        read_pending <= 1'b1;
      else if (response_start)
        read_pending <= 1'b0;
      if (response_start && read_core)
        status_waiting <= 1'b1;
      else if (status_done)
        status_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (read_address_byte)
      read_address <= ring_in_data;
  end

  always_comb begin
    register_value = 32'd0;
    if (read_address == ADDRESS_ID)
      register_value = ID_VALUE;
    if (read_address == ADDRESS_STATUS)
      register_value = {22'd0, commit_pending, overflow, 5'd0, desc_free};
    if (read_address == ADDRESS_TOLERANCE)
      register_value = {8'd0, staging_tolerance};
    if (read_address[7:4] == 4'h1)
      register_value = {24'd0, staging_weight[read_address[3:0]]};
  end

  always_comb begin
    if (status_held)
      core_value = 32'hFFFF_FFFF;
    else if (read_address == ADDRESS_SPLAT_DROPS)
      core_value = {16'd0, snapshot_splat_drops};
    else
      core_value = {12'd0, snapshot_hist_framing, snapshot_pix_framing,
                    snapshot_desc_dropped, snapshot_halted, 3'd0, snapshot_tile};
  end

  assign response_value = status_waiting ? core_value : register_value;

  // Response packet, header and four data bytes back to back
  logic [39:0] response_shift;
  logic        sending;

  assign sending = response_left != 3'd0;

  always_ff @(posedge clk_ring) begin
    if (reset)
      response_left <= 3'd0;
    else if (response_load)
      response_left <= 3'd5;
    else if (sending)
      response_left <= response_left - 3'd1;
  end

  always_ff @(posedge clk_ring) begin
    if (response_load)
      response_shift <= {response_value, RESPONSE_HEADER};
    else if (sending)
      response_shift <= response_shift >> 8;
  end

  // Output, forwarding with the hop count lowered. Responses keep theirs.
  logic       forward;
  logic [7:0] forward_data;

  assign forward = ring_in_valid && (is_header ? !header_local : !packet_local);
  assign forward_data = is_header && header_type != PACKET_RESPONSE
                        ? {header_type, header_hop - 6'd1}
                        : ring_in_data;

  always_ff @(posedge clk_ring) begin
    if (reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= sending || forward;
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= sending ? response_shift[7:0] : forward_data;
  end

endmodule
