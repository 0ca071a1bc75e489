// The tile mover takes the history stream into a two-word queue and hands
// each word, with its age raised by one, to resolve, which writes it into the
// free buffer behind its own reads. A word whose raised age is 63 is handed
// on with confidence 0, so the first splat on it replaces the stale history.
// The input ready is a flop and is raised only while the current load still
// needs beats. In the halted state every beat is taken and dropped, and after
// a restart beats are dropped until one with tuser, which becomes the first
// beat of the load.

module tile_mover (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // History in
  input  logic [127:0] s_hist_tdata,
  input  logic         s_hist_tvalid,
  input  logic         s_hist_tuser,
  input  logic         s_hist_tlast,
  output logic         s_hist_tready,

  // Tile control
  input  logic         load_start,
  input  logic         hist_halted,
  output logic         hist_framing,

  // Words to resolve
  output logic         load_valid,
  output logic [127:0] load_data,
  input  logic         load_ready
);

  // Free-running side
  logic reset;
  logic start;
  logic halted;
  logic active;
  logic busy;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start  <= 1'b0;
      halted <= 1'b1;
      active <= 1'b0;
    end else begin
      start  <= load_start;
      halted <= hist_halted;
      active <= load_start | start | busy;
    end
  end

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Input handshake
  logic       halt_mode;
  logic       window;
  logic       synced;
  logic [8:0] beat_count;
  logic       beat_first;
  logic       beat_last;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic       window_next;
  logic       accept;
  logic       push;
  logic       pop;
  logic       framing_error;

  assign accept        = s_hist_tvalid & s_hist_tready;
  assign push          = accept & ~halt_mode & (synced | s_hist_tuser);
  assign pop           = load_valid & load_ready;
  assign fill_next     = fill + {1'b0, push} - {1'b0, pop};
  assign window_next   = start | (window & ~(push & beat_last));
  assign framing_error = push & ((s_hist_tuser ^ beat_first) | (s_hist_tlast ^ beat_last));

  assign busy = halted | halt_mode | window | (fill != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      halt_mode     <= 1'b1;
      s_hist_tready <= 1'b0;
      window        <= 1'b0;
      synced        <= 1'b0;
      beat_count    <= 9'd0;
      beat_first    <= 1'b0;
      beat_last     <= 1'b0;
      hist_framing  <= 1'b0;
    end else begin
      halt_mode     <= halted;
      s_hist_tready <= halted | (window_next & (fill_next != 2'd2));
      window        <= window_next;
      hist_framing  <= framing_error;

      if (halt_mode) begin
        synced <= 1'b0;
      end else if (push) begin
        synced <= 1'b1;
      end

      if (start) begin
        beat_count <= 9'd0;
        beat_first <= 1'b1;
        beat_last  <= 1'b0;
      end else if (push) begin
        beat_count <= beat_count + 9'd1;
        beat_first <= 1'b0;
        beat_last  <= beat_count == 9'd510;
      end
    end
  end

  // Word queue
  logic         write_slot;
  logic         read_slot;
  logic [127:0] word_0;
  logic [127:0] word_1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fill       <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      fill <= fill_next;
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // The free slot samples the port in every cycle, and a push only moves
  // write_slot past it. This keeps s_hist_tvalid off the data enables.
  always_ff @(posedge gated_clk) begin
    if ((fill != 2'd2) & ~write_slot) begin
      word_0 <= s_hist_tdata;
    end
    if ((fill != 2'd2) & write_slot) begin
      word_1 <= s_hist_tdata;
    end
  end

  // Age increment
  logic [127:0] head;
  logic [5:0]   age_left;
  logic [5:0]   age_right;
  logic [5:0]   stored_age_left;
  logic [5:0]   stored_age_right;

  assign head             = read_slot ? word_1 : word_0;
  assign age_left         = head[63:58];
  assign age_right        = head[127:122];
  assign stored_age_left  = (&age_left) ? age_left : age_left + 6'd1;
  assign stored_age_right = (&age_right) ? age_right : age_right + 6'd1;

  // Stale history
  logic       stale_left;
  logic       stale_right;
  logic [3:0] confidence_left;
  logic [3:0] confidence_right;

  assign stale_left       = &stored_age_left;
  assign stale_right      = &stored_age_right;
  assign confidence_left  = stale_left ? 4'd0 : head[33:30];
  assign confidence_right = stale_right ? 4'd0 : head[97:94];

  assign load_valid = fill != 2'd0;
  assign load_data  = {stored_age_right,
                       head[121:98],
                       confidence_right,
                       head[93:64],
                       stored_age_left,
                       head[57:34],
                       confidence_left,
                       head[29:0]};

endmodule
