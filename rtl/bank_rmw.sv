// Read-modify-write pipe of one history bank, or of two banks when the block
// has fewer pipes than banks. A splat waits in its bank's two-entry queue
// until the port grants its read (I), then runs D, T, M and R, and W issues
// its write exactly five cycles after the read. Stages D to R watch the
// write in W: on a hit of the same pixel a stage takes the written
// confidence, compares its own depth with the written one and counts the
// pixel as hit in this tile, so by R every splat holds the newest value of
// its pixel. R makes the same compare against W itself when the older splat
// is one cycle ahead and selects, which is the one-cycle forward path next
// to the macro. Every splat carries its buffer as the top bit of its word
// address, so the next tile's splats can follow the last ones of a tile
// into the same pipe.

module bank_rmw #(
  parameter int BANKS = 1
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Tile settings
  input  logic [15:0][7:0]       weight,
  input  logic [23:0]            tolerance,

  // Splats from the crossbar
  input  logic [BANKS-1:0]       splat_valid,
  input  logic [BANKS-1:0]       splat_lane,
  input  logic [1:0][6:0]        bus_addr,
  input  logic [1:0][29:0]       bus_color,
  input  logic [1:0][23:0]       bus_depth,
  output logic [BANKS-1:0]       splat_credit,

  // Bank ports
  output logic [BANKS-1:0]       read_valid,
  output logic [6:0]             read_addr,
  input  logic [BANKS-1:0]       read_ready,
  input  logic [BANKS-1:0][63:0] read_data,
  output logic [BANKS-1:0]       write_valid,
  output logic [6:0]             write_addr,
  output logic [63:0]            write_data,
  output logic [BANKS-1:0]       write_soon,

  output logic [1:0]             busy
);

  // Local reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Input queues
  // Each bank has two entries, the I stage and a skid, which the crossbar
  // holds as two credits, so an arriving splat always finds a free entry.
  logic [BANKS-1:0][1:0]       queue_valid;
  logic [BANKS-1:0][1:0][6:0]  queue_addr;
  logic [BANKS-1:0][1:0][29:0] queue_color;
  logic [BANKS-1:0][1:0][23:0] queue_depth;
  logic [BANKS-1:0]            queue_put;
  logic [BANKS-1:0]            queue_get;

  logic [BANKS-1:0]            head_valid;
  logic [BANKS-1:0][6:0]       head_addr;
  logic [BANKS-1:0][29:0]      head_color;
  logic [BANKS-1:0][23:0]      head_depth;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_valid[bank] = queue_valid[bank][queue_get[bank]];
      head_addr[bank]  = queue_addr[bank][queue_get[bank]];
      head_color[bank] = queue_color[bank][queue_get[bank]];
      head_depth[bank] = queue_depth[bank][queue_get[bank]];
    end
  end

  // Read issue
  logic [BANKS-1:0] issue;
  logic             issue_bank;
  logic [6:0]       issue_addr;
  logic [29:0]      issue_color;
  logic [23:0]      issue_depth;

  assign issue[0] = head_valid[0] & read_ready[0];

  if (BANKS == 2) begin : gen_two_banks
    // One read per cycle, the lower bank first
    assign issue[1]    = head_valid[1] & read_ready[1] & ~issue[0];
    assign issue_bank  = ~issue[0];
    assign issue_addr  = head_addr[issue_bank];
    assign issue_color = head_color[issue_bank];
    assign issue_depth = head_depth[issue_bank];
  end else begin : gen_one_bank
    assign issue_bank  = 1'b0;
    assign issue_addr  = head_addr[0];
    assign issue_color = head_color[0];
    assign issue_depth = head_depth[0];
  end

  assign read_valid = issue;
  assign read_addr  = issue_addr;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset) begin
        queue_valid[bank] <= 2'b00;
        queue_put[bank]   <= 1'b0;
        queue_get[bank]   <= 1'b0;
      end else begin
        if (splat_valid[bank]) begin
          queue_valid[bank][queue_put[bank]] <= 1'b1;
          queue_put[bank]                    <= ~queue_put[bank];
        end
        if (issue[bank]) begin
          queue_valid[bank][queue_get[bank]] <= 1'b0;
          queue_get[bank]                    <= ~queue_get[bank];
        end
      end
    end
  end

  // Each entry has its own clock gate, opened only by the splat that fills
  // it, so the entries need no hold path.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_queue
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic slot_clk;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (splat_valid[bank] & (queue_put[bank] == slot[0])),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      logic [6:0]  slot_addr;
      logic [29:0] slot_color;
      logic [23:0] slot_depth;

      always_ff @(posedge slot_clk) begin
        slot_addr  <= bus_addr[splat_lane[bank]];
        slot_color <= bus_color[splat_lane[bank]];
        slot_depth <= bus_depth[splat_lane[bank]];
      end

      assign queue_addr[bank][slot]  = slot_addr;
      assign queue_color[bank][slot] = slot_color;
      assign queue_depth[bank][slot] = slot_depth;
    end
  end

  // Checks
  // A flop holds no known value before its first reset, so the checks start
  // only once a reset has been seen.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset)
      checked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (checked & !reset & !core_reset) begin
        assert (!(splat_valid[bank] & queue_valid[bank][queue_put[bank]]));
      end
    end
  end

  // Credit returns
  always_ff @(posedge clk) begin
    if (reset) begin
      splat_credit <= '0;
    end else begin
      splat_credit <= issue;
    end
  end

  // Stage registers
  logic             d_valid;
  logic             d_bank;
  logic [6:0]       d_addr;
  logic [2:0][9:0]  d_color;
  logic [23:0]      d_depth;

  logic             t_valid;
  logic             t_bank;
  logic [6:0]       t_addr;
  logic [2:0][9:0]  t_color;
  logic [23:0]      t_depth;
  logic [2:0][9:0]  t_word_color;
  logic [3:0]       t_word_conf;
  logic [23:0]      t_word_depth;
  logic             t_fresh;

  logic             m_valid;
  logic             m_bank;
  logic [6:0]       m_addr;
  logic [2:0][9:0]  m_color;
  logic [23:0]      m_depth;
  logic [2:0][9:0]  m_word_color;
  logic [3:0]       m_word_conf;
  logic             m_nearer;
  logic             m_fresh;
  logic             m_replace;
  logic [7:0]       m_weight;
  logic [2:0][10:0] m_diff;

  logic             r_valid;
  logic             r_bank;
  logic [6:0]       r_addr;
  logic [2:0][9:0]  r_color;
  logic [23:0]      r_depth;
  logic [2:0][9:0]  r_word_color;
  logic [3:0]       r_word_conf;
  logic             r_nearer;
  logic             r_fresh;
  logic             r_replace;
  logic [2:0][10:0] r_step;
  logic [2:0]       r_negative;
  logic [2:0]       r_moves;

  logic             w_valid;
  logic             w_bank;
  logic [6:0]       w_addr;
  logic [29:0]      w_color;
  logic [3:0]       w_conf;
  logic [23:0]      w_depth;

  // Pipe clock
  logic run;
  logic pipe_clk;

  assign run = (|queue_valid) | d_valid | t_valid | m_valid | r_valid | w_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (run),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Write snoop
  logic d_hit;
  logic t_hit;
  logic m_hit;
  logic r_hit;

  assign d_hit = w_valid & (w_bank == d_bank) & (w_addr == d_addr);
  assign t_hit = w_valid & (w_bank == t_bank) & (w_addr == t_addr);
  assign m_hit = w_valid & (w_bank == m_bank) & (w_addr == m_addr);
  assign r_hit = w_valid & (w_bank == r_bank) & (w_addr == r_addr);

  // D: read data
  logic [63:0] d_word;

  if (BANKS == 2) begin : gen_two_words
    assign d_word = read_data[d_bank];
  end else begin : gen_one_word
    assign d_word = read_data[0];
  end

  // T: depth test and differences
  logic [2:0][10:0] t_diff;
  logic             t_too_far;
  logic             t_too_near;
  logic             t_nearer;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      t_diff[channel] = {1'b0, t_color[channel]} - {1'b0, t_word_color[channel]};
    end
  end

  // A gap beyond the tolerance shows as a sign bit of 0 in
  // word - splat - tolerance - 1, or in splat - word - tolerance - 1.
  logic [25:0] t_gap_far;
  logic [25:0] t_gap_near;

  assign t_gap_far  = {2'b00, t_word_depth} - {2'b00, t_depth} - {2'b00, tolerance} - 26'd1;
  assign t_gap_near = {2'b00, t_depth} - {2'b00, t_word_depth} - {2'b00, tolerance} - 26'd1;
  assign t_too_far  = ~t_gap_far[25];
  assign t_too_near = ~t_gap_near[25];
  assign t_nearer   = t_depth > (t_hit ? w_depth : t_word_depth);

  // M: weight multiplies
  logic [2:0][10:0] m_step;

  for (genvar channel = 0; channel < 3; channel++) begin : gen_channel
    blend_step u_blend_step (
      .weight (m_weight),
      .diff   (m_diff[channel]),
      .step   (m_step[channel])
    );
  end

  // R: minimum step, confidence, depth rule and forward select
  logic             r_same_frame;
  logic             r_nearer_now;
  logic [3:0]       r_seen_conf;
  logic [3:0]       r_next_conf;
  logic             r_write;
  logic [2:0][10:0] r_step_min;
  logic [2:0][11:0] r_blend_sum;
  logic [2:0][9:0]  r_blend;

  assign r_same_frame = r_fresh | r_hit;
  assign r_nearer_now = r_hit ? (r_depth > w_depth) : r_nearer;
  assign r_seen_conf  = r_hit ? w_conf : r_word_conf;
  assign r_next_conf  = (r_word_conf == 4'd15) ? 4'd15 : r_word_conf + 4'd1;
  assign r_write      = r_valid & (~r_same_frame | r_nearer_now);

  // A rounded step of 0 on a nonzero difference moves one code toward the
  // splat, so history never stops short of a static input. Because the step
  // never exceeds the difference, the sum lies between the word and the
  // splat and needs no clamp.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      if (r_moves[channel] & (r_step[channel] == 11'd0)) begin
        r_step_min[channel] = r_negative[channel] ? 11'h7FF : 11'h001;
      end else begin
        r_step_min[channel] = r_step[channel];
      end
      r_blend_sum[channel] = {2'b00, r_word_color[channel]} + {r_step_min[channel][10], r_step_min[channel]};
      r_blend[channel]     = r_blend_sum[channel][9:0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (checked & ~reset & ~core_reset & r_valid & ~r_same_frame & ~r_replace) begin
        assert (r_blend_sum[channel][11:10] == 2'b00);
      end
    end
  end

  // Valid flags
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      d_valid <= 1'b0;
      t_valid <= 1'b0;
      m_valid <= 1'b0;
      r_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      d_valid <= |issue;
      t_valid <= d_valid;
      m_valid <= t_valid;
      r_valid <= m_valid;
      w_valid <= r_write;
    end
  end

  // Datapath
  always_ff @(posedge pipe_clk) begin
    d_bank  <= issue_bank;
    d_addr  <= issue_addr;
    d_color <= issue_color;
    d_depth <= issue_depth;

    t_bank       <= d_bank;
    t_addr       <= d_addr;
    t_color      <= d_color;
    t_depth      <= d_depth;
    t_word_color <= d_word[29:0];
    t_word_conf  <= d_hit ? w_conf : d_word[33:30];
    t_word_depth <= d_hit ? w_depth : d_word[57:34];
    t_fresh      <= d_hit | (d_word[63:58] == 6'd0);

    m_bank       <= t_bank;
    m_addr       <= t_addr;
    m_color      <= t_color;
    m_depth      <= t_depth;
    m_word_color <= t_word_color;
    m_word_conf  <= t_hit ? w_conf : t_word_conf;
    m_nearer     <= t_nearer;
    m_fresh      <= t_hit | t_fresh;
    m_replace    <= (t_word_conf == 4'd0) | t_too_far | t_too_near;
    m_weight     <= weight[t_word_conf];
    m_diff       <= t_diff;

    r_bank       <= m_bank;
    r_addr       <= m_addr;
    r_color      <= m_color;
    r_depth      <= m_depth;
    r_word_color <= m_word_color;
    r_word_conf  <= m_hit ? w_conf : m_word_conf;
    r_nearer     <= m_hit ? (m_depth > w_depth) : m_nearer;
    r_fresh      <= m_hit | m_fresh;
    r_replace    <= m_replace;
    r_step       <= m_step;
    for (int channel = 0; channel < 3; channel++) begin
      r_negative[channel] <= m_diff[channel][10];
      r_moves[channel]    <= m_diff[channel] != 11'd0;
    end

    w_bank  <= r_bank;
    w_addr  <= r_addr;
    w_color <= (r_same_frame | r_replace) ? r_color : r_blend;
    w_depth <= r_depth;
    if (r_same_frame) begin
      w_conf <= r_seen_conf;
    end else if (r_replace) begin
      w_conf <= 4'd1;
    end else begin
      w_conf <= r_next_conf;
    end
  end

  // Port outputs
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_valid[bank] = w_valid & (w_bank == bank[0]);
      write_soon[bank]  = r_valid & (r_bank == bank[0]);
    end
  end

  assign write_addr = w_addr;
  assign write_data = {6'd0, w_depth, w_conf, w_color};

  // Busy by buffer, for splat done
  // A splat counts from the cycle it arrives until it leaves R, and its
  // write-back in W lands at the same edge at which busy drops.
  logic [1:0] holds;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      holds[side] = (d_valid & (d_addr[6] == side[0])) | (t_valid & (t_addr[6] == side[0]))
                  | (m_valid & (m_addr[6] == side[0])) | (r_valid & (r_addr[6] == side[0]));
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < 2; slot++) begin
          holds[side] = holds[side] | (queue_valid[bank][slot] & (queue_addr[bank][slot][6] == side[0]));
        end
        holds[side] = holds[side] | (splat_valid[bank] & (bus_addr[splat_lane[bank]][6] == side[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 2'b00;
    end else begin
      busy <= holds;
    end
  end

endmodule
