// Resolve reads the finished buffer in raster order, one beat (two pixels of
// one macro pair) per cycle, and sends every word on m_hist as stored and on
// m_warp as color plus the filled flag. It also owns the resolve side of the
// eight pair ports: it merges the history words from the tile mover into the
// same request stream, each one behind the read of its address, and keeps the
// credits. Read data can return out of order across pairs, so each pair has
// two reorder slots, reserved at issue and freed when both output skids take
// the beat.

module resolve (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // Tile control
  input  logic               side_buffer,
  input  logic               resolve_start,
  input  logic               load_start,
  output logic               resolve_done,
  output logic               load_done,
  output logic               idle,

  // History words from the tile mover
  input  logic               load_valid,
  input  logic [127:0]       load_data,
  output logic               load_ready,

  // Pair ports
  output logic [7:0]         rs_valid,
  output logic [7:0]         rs_write,
  output logic [7:0][6:0]    rs_addr,
  output logic [7:0][127:0]  rs_wdata,
  input  logic [7:0]         rs_credit,
  input  logic [7:0]         rs_rvalid,
  input  logic [7:0][127:0]  rs_rdata,

  // Warped pixels out
  output logic [63:0]        m_warp_tdata,
  output logic               m_warp_tvalid,
  output logic               m_warp_tuser,
  output logic               m_warp_tlast,
  input  logic               m_warp_tready,

  // History out
  output logic [127:0]       m_hist_tdata,
  output logic               m_hist_tvalid,
  output logic               m_hist_tuser,
  output logic               m_hist_tlast,
  input  logic               m_hist_tready
);

  // Free-running side
  logic reset;
  logic read_go;
  logic load_go;
  logic buffer;
  logic active;
  logic busy;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_go <= 1'b0;
      load_go <= 1'b0;
      buffer  <= 1'b0;
      active  <= 1'b0;
    end else begin
      read_go <= resolve_start;
      load_go <= load_start;
      buffer  <= side_buffer;
      active  <= resolve_start | load_start | read_go | load_go | busy;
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

  // Read and write positions
  // Beat b holds pixels (2 * b[3:0], b[8:4]) and (2 * b[3:0] + 1, b[8:4]).
  // With bank = (x + 4 * y) mod 16 both lie in pair (b + 2 * y) mod 8 at
  // word address {buffer, y, b[3]}. A position of 512 means no job.
  logic [9:0] read_beat;
  logic [9:0] write_beat;
  logic [9:0] lead;
  logic       reading;
  logic       loading;
  logic [2:0] read_pair;
  logic [2:0] write_pair;
  logic       read_ok;
  logic       write_ok;
  logic       issue_read;
  logic       issue_write;

  assign reading    = ~read_beat[9];
  assign loading    = ~write_beat[9];
  assign read_pair  = read_beat[2:0] + {read_beat[5:4], 1'b0};
  assign write_pair = write_beat[2:0] + {write_beat[5:4], 1'b0};

  // Credits per pair
  logic [7:0][2:0] credit;
  logic [7:0]      credit_back;
  logic [7:0]      credit_ok;
  logic [7:0]      credits_out;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      credit_ok[pair]   = credit[pair] != 3'd0;
      credits_out[pair] = credit[pair] != 3'd4;
    end
  end

  // Reorder slot flags
  // Each pair fills, reserves and frees its two slots in turn, so one
  // pointer per use names the slot.
  logic [7:0][1:0] reserved;
  logic [7:0][1:0] full;
  logic [7:0]      reserve_slot;
  logic [7:0]      fill_slot;
  logic [7:0]      take_slot;

  // Issue
  // A history word may go out only once the read of its address has been
  // issued, which the pair port then serves first. While no resolve runs in
  // the phase, read_beat rests at 512 and every word may go.
  assign read_ok     = reading & ~reserved[read_pair][reserve_slot[read_pair]] & credit_ok[read_pair];
  assign write_ok    = loading & load_valid & (read_beat[9] | (lead != 10'd0)) & credit_ok[write_pair];
  assign issue_read  = read_ok;
  assign issue_write = write_ok & ~(read_ok & (read_pair == write_pair));
  assign load_ready  = issue_write;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_beat    <= 10'd512;
      write_beat   <= 10'd512;
      lead         <= 10'd0;
      resolve_done <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      // Both dones mark the last request issued, not served. Tile control
      // waits for idle as well before a splat may reach this buffer.
      resolve_done <= issue_read & (read_beat[8:0] == 9'd511);
      load_done    <= issue_write & (write_beat[8:0] == 9'd511);

      if (read_go) begin
        read_beat <= 10'd0;
      end else if (issue_read) begin
        read_beat <= read_beat + 10'd1;
      end

      if (load_go) begin
        write_beat <= 10'd0;
      end else if (issue_write) begin
        write_beat <= write_beat + 10'd1;
      end

      if (read_go | load_go) begin
        lead <= 10'd0;
      end else if (issue_read & ~issue_write) begin
        lead <= lead + 10'd1;
      end else if (issue_write & ~issue_read) begin
        lead <= lead - 10'd1;
      end
    end
  end

  // Requests
  logic [7:0]   read_hit;
  logic [7:0]   write_hit;
  logic [6:0]   read_addr;
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  assign read_addr  = {buffer, read_beat[8:4], read_beat[3]};
  assign write_addr = {buffer, write_beat[8:4], write_beat[3]};

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      read_hit[pair]  = issue_read & (read_pair == 3'(pair));
      write_hit[pair] = issue_write & (write_pair == 3'(pair));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rs_valid    <= 8'd0;
      rs_write    <= 8'd0;
      credit_back <= 8'd0;
    end else begin
      rs_valid    <= read_hit | write_hit;
      rs_write    <= write_hit;
      credit_back <= rs_credit;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (write_hit[pair]) begin
        rs_addr[pair] <= write_addr;
      end else if (read_hit[pair]) begin
        rs_addr[pair] <= read_addr;
      end
    end
    if (issue_write) begin
      write_data <= load_data;
    end
  end

  // At most one write goes out per cycle, so the pairs share one data register.
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      rs_wdata[pair] = write_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (reset) begin
        credit[pair] <= 3'd4;
      end else begin
        credit[pair] <= credit[pair] + {2'd0, credit_back[pair]} - {2'd0, read_hit[pair] | write_hit[pair]};
      end
    end
  end

  // Reorder slots, two per pair
  // Pair k serves one beat in every eight. A read that its pair serves late,
  // behind pipe write-backs, holds up the output and with it every pair's
  // oldest slot, so the second slot lets the other reads go on meanwhile.
  logic [7:0][1:0][127:0] slot_word;
  logic [8:0]        out_beat;
  logic [2:0]        out_pair;
  logic              out_take;
  logic              warp_in_ready;
  logic              hist_in_ready;

  assign out_pair = out_beat[2:0] + {out_beat[5:4], 1'b0};
  assign out_take = full[out_pair][take_slot[out_pair]] & warp_in_ready & hist_in_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      reserved     <= '0;
      full         <= '0;
      reserve_slot <= 8'd0;
      fill_slot    <= 8'd0;
      take_slot    <= 8'd0;
      out_beat     <= 9'd0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        if (read_hit[pair]) begin
          reserved[pair][reserve_slot[pair]] <= 1'b1;
          reserve_slot[pair]                 <= ~reserve_slot[pair];
        end
        if (rs_rvalid[pair]) begin
          full[pair][fill_slot[pair]] <= 1'b1;
          fill_slot[pair]             <= ~fill_slot[pair];
        end
        if (out_take & (out_pair == 3'(pair))) begin
          reserved[pair][take_slot[pair]] <= 1'b0;
          full[pair][take_slot[pair]]     <= 1'b0;
          take_slot[pair]                 <= ~take_slot[pair];
        end
      end
      if (out_take) begin
        out_beat <= out_beat + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (rs_rvalid[pair]) begin
        slot_word[pair][fill_slot[pair]] <= rs_rdata[pair];
      end
    end
  end

  // Output beats
  logic [127:0] out_word;
  logic [63:0]  out_pixels;
  logic         out_first;
  logic         out_last;

  assign out_word   = slot_word[out_pair][take_slot[out_pair]];
  assign out_first  = out_beat == 9'd0;
  assign out_last   = out_beat == 9'd511;
  assign out_pixels = {1'b0, |out_word[127:122], out_word[93:64],
                       1'b0, |out_word[63:58], out_word[29:0]};

  stream_skid #(
    .WIDTH (64),
    .MARKS (2)
  ) u_warp_skid (
    .clk       (gated_clk),
    .reset     (reset),
    .in_valid  (out_take),
    .in_data   (out_pixels),
    .in_marks  ({out_last, out_first}),
    .in_ready  (warp_in_ready),
    .out_valid (m_warp_tvalid),
    .out_data  (m_warp_tdata),
    .out_marks ({m_warp_tlast, m_warp_tuser}),
    .out_ready (m_warp_tready)
  );

  stream_skid #(
    .WIDTH (128),
    .MARKS (2)
  ) u_hist_skid (
    .clk       (gated_clk),
    .reset     (reset),
    .in_valid  (out_take),
    .in_data   (out_word),
    .in_marks  ({out_last, out_first}),
    .in_ready  (hist_in_ready),
    .out_valid (m_hist_tvalid),
    .out_data  (m_hist_tdata),
    .out_marks ({m_hist_tlast, m_hist_tuser}),
    .out_ready (m_hist_tready)
  );

  // Every request served
  // A credit comes back only after its pair has served the request, so with
  // every credit home and no job left nothing waits in the pair queues.
  assign idle = ~reading & ~loading & ~(|credits_out);

  // Activity for the clock gate
  assign busy = reading | loading | (|reserved) | (|credits_out)
              | m_warp_tvalid | ~warp_in_ready | m_hist_tvalid | ~hist_in_ready;

endmodule
