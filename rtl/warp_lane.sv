// One warp lane. It takes its pixel of each s_pix beat, moves it by the pose
// offset and the parallax of its depth, drops it outside the tile and hands
// the splat with its bank and word address to the crossbar. Lane 0 also runs
// the stream handshake, the window counters, framing checks and splat_done,
// and lane 1 follows lane 0's beats. Both lanes stall together on the
// crossbar's advance flag, which closes their clock gates. Each beat carries
// its tile's buffer, so the next tile's beats can follow the last ones of a
// tile without a gap, and splat_done reports each buffer on its own.

module warp_lane #(
  parameter int LANE  = 0,
  parameter int PIPES = 16
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // Rendered pixels
  input  logic [53:0]      pixel,
  input  logic             s_pix_tvalid,
  input  logic             s_pix_tuser,
  input  logic             s_pix_tlast,
  output logic             s_pix_tready,

  // Tile control
  input  logic             splat_start,
  input  logic             splat_buffer,
  input  logic [5:0]       win_w,
  input  logic [5:0]       win_h,
  input  logic [15:0]      win_x,
  input  logic [15:0]      win_y,
  input  logic [15:0]      pose_x,
  input  logic [15:0]      pose_y,
  input  logic [15:0]      tx,
  input  logic [15:0]      ty,
  input  logic             pix_halted,
  output logic             splat_taken,
  output logic [1:0]       splat_done,
  output logic [1:0]       splat_drops,
  output logic             pix_framing,

  // Lane 0 to lane 1
  output logic             lane_busy,
  output logic [4:0]       lane_column,
  output logic [5:0]       lane_row,
  output logic             lane_valid,
  input  logic             lead_busy,
  input  logic [4:0]       lead_column,
  input  logic [5:0]       lead_row,
  input  logic             lead_valid,

  // Lane 1 to lane 0
  output logic             drop,
  input  logic             partner_drop,

  // Crossbar and pipes
  input  logic             advance,
  input  logic [1:0]       xbar_flight,
  input  logic [PIPES-1:0][1:0] pipe_busy,
  output logic             splat_valid,
  output logic [3:0]       splat_bank,
  output logic [6:0]       splat_addr,
  output logic [29:0]      splat_color,
  output logic [23:0]      splat_depth,
  output logic             ahead_valid,
  output logic [3:0]       ahead_bank
);

  // Local reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Beat source
  // Lane 0 decides which beats are taken and counts them. Lane 1 reads
  // lane 0's beat index and valid flags at the stages where it needs them.
  logic       take;
  logic [4:0] column;
  logic [5:0] row;
  logic       busy_ahead;
  logic       s_valid_here;
  logic [4:0] p_column_here;
  logic [5:0] p_row_here;

  // Stage registers
  logic        u_valid;
  logic        u_buffer;
  logic [4:0]  u_column;
  logic [5:0]  u_row;
  logic [53:0] u_pixel;

  logic        p_valid;
  logic        p_buffer;
  logic [4:0]  p_column;
  logic [5:0]  p_row;
  logic [29:0] p_color;
  logic [23:0] p_depth;
  logic [23:0] p_x_high;
  logic [15:0] p_x_low;
  logic [23:0] p_y_high;
  logic [15:0] p_y_low;

  logic        s_valid;
  logic        s_buffer;
  logic        s_inside;
  logic [4:0]  s_x;
  logic [4:0]  s_y;
  logic [29:0] s_color;
  logic [23:0] s_depth;

  if (LANE == 0) begin : gen_lead

    // Registered inputs
    // splat_start is a register in tile control and is used as it arrives,
    // which takes a cycle off every swap.
    logic       halted;
    logic       start;
    logic [1:0] pipes_now;
    logic [1:0] pipes_busy;

    assign start = splat_start;

    always_comb begin
      pipes_now = 2'b00;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes_now = pipes_now | pipe_busy[pipe];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        halted     <= 1'b1;
        pipes_busy <= 2'b00;
      end else begin
        halted     <= pix_halted;
        pipes_busy <= pipes_now;
      end
    end

    // Window
    logic [4:0] columns;
    logic       empty;
    logic       first_beat;
    logic       row_end;
    logic       last_beat;

    assign columns    = win_w[5:1];
    assign empty      = (columns == 5'd0) | (win_h == 6'd0);
    assign first_beat = (column == 5'd0) & (row == 6'd0);
    assign row_end    = column == columns - 5'd1;
    assign last_beat  = row_end & (row == win_h - 6'd1);

    // Stream handshake
    // Without the sync flag a beat is first looked at with tready low: one
    // with tuser sets the flag and stays for the tile, any other is taken
    // and dropped in the next cycle. A taken beat needs the lanes to advance.
    logic open;
    logic synced;
    logic discard;
    logic       taking;
    logic       transfer;

    assign open         = synced & taking & ~halted;
    assign s_pix_tready = ~reset & (halted | (~synced & discard) | (open & advance));
    assign transfer     = s_pix_tvalid & s_pix_tready;
    assign take         = transfer & open;

    always_ff @(posedge clk) begin
      if (reset | halted) begin
        synced  <= 1'b0;
        discard <= 1'b0;
      end else if (~synced) begin
        synced  <= s_pix_tvalid & s_pix_tuser & ~discard;
        discard <= s_pix_tvalid & ~s_pix_tuser & ~discard;
      end
    end

    // Tile progress
    // The lanes are free for the next tile once the last beat has left P,
    // since U and P read the tile's factors and window. A buffer is done
    // when its tile's last beat is in and no splat of it is left in the
    // lanes, the crossbar or a pipe. The pipes' flags arrive two cycles
    // after a send, which the crossbar's flight flags cover.
    logic       tile_buffer;
    logic       passing;
    logic       taken;
    logic       beat_out;
    logic       beat_buffer;
    logic [1:0] draining;
    logic [1:0] holds;
    logic [1:0] done;
    logic       tile_end;

    assign taken    = passing & ~u_valid & (~p_valid | advance);
    assign tile_end = take & last_beat;

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        holds[side] = (u_valid & (u_buffer == side[0])) | (p_valid & (p_buffer == side[0]))
                    | (s_valid & (s_buffer == side[0])) | (beat_out & (beat_buffer == side[0]))
                    | xbar_flight[side] | pipes_busy[side];
      end
    end

    assign done = draining & ~holds;

    // The splat stage of both lanes holds a beat until the lanes advance.
    always_ff @(posedge clk) begin
      if (reset) begin
        beat_out <= 1'b0;
      end else if (advance) begin
        beat_out <= s_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        beat_buffer <= s_buffer;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        taking      <= 1'b0;
        passing     <= 1'b0;
        draining    <= 2'b00;
        splat_taken <= 1'b0;
        splat_done  <= 2'b00;
        pix_framing <= 1'b0;
      end else begin
        if (start) begin
          taking  <= ~empty;
          passing <= empty;
        end else if (tile_end) begin
          taking  <= 1'b0;
          passing <= 1'b1;
        end else if (taken) begin
          passing <= 1'b0;
        end
        for (int side = 0; side < 2; side++) begin
          if ((start & empty & (splat_buffer == side[0])) | (tile_end & (tile_buffer == side[0]))) begin
            draining[side] <= 1'b1;
          end else if (done[side]) begin
            draining[side] <= 1'b0;
          end
        end
        splat_taken <= taken;
        splat_done  <= done;
        pix_framing <= take & ((s_pix_tuser != first_beat) | (s_pix_tlast != last_beat));
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        tile_buffer <= splat_buffer;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | start) begin
        column <= 5'd0;
        row    <= 6'd0;
      end else if (take) begin
        column <= row_end ? 5'd0 : column + 5'd1;
        row    <= row_end ? row + 6'd1 : row;
      end
    end

    // Drop count of both lanes
    always_ff @(posedge clk) begin
      if (reset) begin
        splat_drops <= 2'd0;
      end else begin
        splat_drops <= {drop & partner_drop, drop ^ partner_drop};
      end
    end

    assign busy_ahead    = open | u_valid | p_valid | s_valid;
    assign s_valid_here  = s_valid;
    assign p_column_here = p_column;
    assign p_row_here    = p_row;

    assign lane_busy   = busy_ahead;
    assign lane_column = p_column;
    assign lane_row    = p_row;
    assign lane_valid  = s_valid;

    logic unused_lead;

    assign unused_lead = &{1'b0, lead_busy, lead_column, lead_row, lead_valid};

  end else begin : gen_follow

    assign take          = 1'b0;
    assign column        = 5'd0;
    assign row           = 6'd0;
    assign busy_ahead    = lead_busy;
    assign s_valid_here  = lead_valid;
    assign p_column_here = lead_column;
    assign p_row_here    = lead_row;

    assign s_pix_tready = 1'b0;
    assign splat_taken  = 1'b0;
    assign splat_done   = 2'b00;
    assign splat_drops  = 2'd0;
    assign pix_framing  = 1'b0;
    assign lane_busy    = 1'b0;
    assign lane_column  = 5'd0;
    assign lane_row     = 6'd0;
    assign lane_valid   = 1'b0;

    logic unused_follow;

    assign unused_follow = &{1'b0, s_pix_tvalid, s_pix_tuser, s_pix_tlast, splat_start,
                             win_w, win_h, pix_halted, partner_drop, xbar_flight, pipe_busy,
                             u_valid, u_column, u_row, p_valid, p_column, p_row, s_valid};

  end

  // Lane clock
  logic lane_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance & (busy_ahead | splat_valid)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // P: parallax products
  // Each 16 x 16 product is split by depth byte here and summed in S, so the
  // multiply spans two stages. The factors are held here, since tile control
  // keeps them stable for the whole tile and the first beat arrives cycles
  // after splat_start.
  logic [15:0] tx_held;
  logic [15:0] ty_held;

  always_ff @(posedge clk) begin
    tx_held <= tx;
    ty_held <= ty;
  end

  logic [15:0] u_depth_top;
  logic [23:0] x_low;
  logic [23:0] x_high;
  logic [23:0] y_low;
  logic [23:0] y_high;

  assign u_depth_top = u_pixel[53:38];

  parallax_product u_x_low (
    .factor     (tx_held),
    .depth_byte (u_depth_top[7:0]),
    .product    (x_low)
  );

  parallax_product u_x_high (
    .factor     (tx_held),
    .depth_byte (u_depth_top[15:8]),
    .product    (x_high)
  );

  parallax_product u_y_low (
    .factor     (ty_held),
    .depth_byte (u_depth_top[7:0]),
    .product    (y_low)
  );

  parallax_product u_y_high (
    .factor     (ty_held),
    .depth_byte (u_depth_top[15:8]),
    .product    (y_high)
  );

  // S: pose, window and rounding
  // x = win_x + i + floor((pose_x + 32 + par_x) / 64), and with
  // par_x = floor((256 * high + low) / 65536) the whole sum is one floor of
  // 2^-14 times the terms below. The pixel is inside when the sum lies in
  // [0, 2^19).
  logic [5:0]         p_column_index;
  logic signed [31:0] x_sum;
  logic signed [31:0] y_sum;

  assign p_column_index = {p_column_here, LANE[0]};

  assign x_sum = {{2{win_x[15]}}, win_x, 14'd0}
               + {12'd0, p_column_index, 14'd0}
               + {{8{pose_x[15]}}, pose_x, 8'd0}
               + 32'sd8192
               + {{8{p_x_high[23]}}, p_x_high}
               + {{16{p_x_low[15]}}, p_x_low};

  assign y_sum = {{2{win_y[15]}}, win_y, 14'd0}
               + {12'd0, p_row_here, 14'd0}
               + {{8{pose_y[15]}}, pose_y, 8'd0}
               + 32'sd8192
               + {{8{p_y_high[23]}}, p_y_high}
               + {{16{p_y_low[15]}}, p_y_low};

  // Bank and address
  logic s_take;

  assign s_take      = s_valid_here & s_inside;
  assign ahead_valid = s_take;
  assign ahead_bank  = {s_x[3:2] + s_y[1:0], s_x[1:0]};
  assign drop        = advance & s_valid_here & ~s_inside;

  // Valid flags
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      u_valid     <= 1'b0;
      p_valid     <= 1'b0;
      s_valid     <= 1'b0;
      splat_valid <= 1'b0;
    end else begin
      u_valid     <= take;
      p_valid     <= u_valid;
      s_valid     <= p_valid;
      splat_valid <= s_take;
    end
  end

  // Datapath
  always_ff @(posedge lane_clk) begin
    u_buffer <= splat_buffer;
    u_column <= column;
    u_row    <= row;
    u_pixel  <= pixel;

    p_buffer <= u_buffer;
    p_column <= u_column;
    p_row    <= u_row;
    p_color  <= u_pixel[29:0];
    p_depth  <= u_pixel[53:30];
    p_x_high <= x_high;
    p_x_low  <= x_low[23:8];
    p_y_high <= y_high;
    p_y_low  <= y_low[23:8];

    s_buffer <= p_buffer;
    s_inside <= (x_sum[31:19] == 13'd0) & (y_sum[31:19] == 13'd0);
    s_x      <= x_sum[18:14];
    s_y      <= y_sum[18:14];
    s_color  <= p_color;
    s_depth  <= p_depth;

    splat_bank  <= ahead_bank;
    splat_addr  <= {s_buffer, s_y, s_x[4]};
    splat_color <= s_color;
    splat_depth <= s_depth;
  end

endmodule
