// Crossbar from the two warp lanes to the 16 bank pipes. Each lane's splat
// is registered onto its own bus, which runs past every pipe, and a bank
// takes it when its valid flag is set, from the bus its lane flag names.
// Each bank holds two credits, one for each entry of the pipe's input
// queue, which come back as registered pulses. A lane's splat goes out when
// its bank has a credit, lane 0 first when both lanes want one bank, and the
// lanes advance once both splats of their beat are out. The advance flag is
// computed one cycle ahead from the lanes' next splats and the credits, so
// the lane stall is a flop. For splat done we also flag, by buffer, the
// splats sent in the last two cycles, which the pipes' busy flags do not
// show yet.

module bank_xbar (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Lanes
  input  logic [1:0]            lane_valid,
  input  logic [1:0][3:0]       lane_bank,
  input  logic [1:0][6:0]       lane_addr,
  input  logic [1:0][29:0]      lane_color,
  input  logic [1:0][23:0]      lane_depth,
  input  logic [1:0]            ahead_valid,
  input  logic [1:0][3:0]       ahead_bank,
  output logic                  advance,
  output logic [1:0]            flight,

  // Bank pipes
  output logic [15:0]           splat_valid,
  output logic [15:0]           splat_lane,
  output logic [1:0][6:0]       bus_addr,
  output logic [1:0][29:0]      bus_color,
  output logic [1:0][23:0]      bus_depth,
  input  logic [15:0]           splat_credit
);

  // Local reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Credits
  logic [15:0][1:0] credits;
  logic [15:0]      returned;
  logic [15:0]      room;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      room[bank] = credits[bank] != 2'd0;
    end
  end

  // Sends in this cycle
  // A lane whose splat went out while the other lane waited keeps its sent
  // flag until the beat advances.
  logic [1:0]  sent;
  logic [1:0]  pending;
  logic [1:0]  send;
  logic [15:0] take;
  logic [15:0] take_second;

  assign pending[0] = lane_valid[0] & ~sent[0];
  assign pending[1] = lane_valid[1] & ~sent[1];
  assign send[0]    = pending[0] & room[lane_bank[0]];
  assign send[1]    = pending[1] & room[lane_bank[1]]
                    & ~(pending[0] & (lane_bank[0] == lane_bank[1]));

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      take_second[bank] = send[1] & (lane_bank[1] == 4'(bank));
      take[bank]        = (send[0] & (lane_bank[0] == 4'(bank))) | take_second[bank];
    end
  end

  // Next cycle
  logic [15:0][1:0] credits_next;
  logic [15:0]      room_next;
  logic [1:0]       sent_next;
  logic [1:0]       valid_next;
  logic [1:0][3:0]  bank_next;
  logic [1:0]       pending_next;
  logic [1:0]       send_next;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      credits_next[bank] = credits[bank] + {1'b0, returned[bank]} - {1'b0, take[bank]};
      room_next[bank]    = credits_next[bank] != 2'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sent_next[lane]    = ~advance & (sent[lane] | send[lane]);
      valid_next[lane]   = advance ? ahead_valid[lane] : lane_valid[lane];
      bank_next[lane]    = advance ? ahead_bank[lane] : lane_bank[lane];
      pending_next[lane] = valid_next[lane] & ~sent_next[lane];
    end
  end

  assign send_next[0] = pending_next[0] & room_next[bank_next[0]];
  assign send_next[1] = pending_next[1] & room_next[bank_next[1]]
                      & ~(pending_next[0] & (bank_next[0] == bank_next[1]));

  // Control flops
  always_ff @(posedge clk) begin
    if (reset) begin
      credits     <= {16{2'd2}};
      returned    <= '0;
      sent        <= 2'b00;
      advance     <= 1'b1;
      splat_valid <= '0;
      splat_lane  <= '0;
    end else begin
      credits     <= credits_next;
      returned    <= splat_credit;
      sent        <= sent_next;
      advance     <= (~pending_next[0] | send_next[0]) & (~pending_next[1] | send_next[1]);
      splat_valid <= take;
      splat_lane  <= take_second;
    end
  end

  // Splats in flight by buffer
  logic [1:0] sent_buffer;
  logic [1:0] flight_first;
  logic [1:0] flight_second;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      sent_buffer[side] = (send[0] & (lane_addr[0][6] == side[0]))
                        | (send[1] & (lane_addr[1][6] == side[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_first  <= 2'b00;
      flight_second <= 2'b00;
    end else begin
      flight_first  <= sent_buffer;
      flight_second <= flight_first;
    end
  end

  assign flight = flight_first | flight_second;

  // Checks
  // A flop holds no known value before its first reset, so the checks start
  // only once a reset has been seen.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset)
      checked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checked & !reset & !core_reset) begin
      assert (advance == ((~pending[0] | send[0]) & (~pending[1] | send[1])));
      for (int bank = 0; bank < 16; bank++) begin
        assert (credits[bank] <= 2'd2);
      end
    end
  end

  // Splat buses
  logic bus_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (|lane_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr  <= lane_addr;
    bus_color <= lane_color;
    bus_depth <= lane_depth;
  end

endmodule
