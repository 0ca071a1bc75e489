// Tile control runs a frame as an alternating chain of splats and side jobs.
// The splat of tile N starts once the lanes are free and every request of
// the side job before it (resolve of tile N-2, load of tile N) has been
// served, and the side job of tile N (resolve of tile N-1, load of tile N+1)
// starts once tile N-1's splats have all left the pipes. So the two overlap,
// and a swap costs only the lanes' hand-over. We also take descriptors from
// the queue, copy the committed frame set into the working set at each tile
// start, and keep the halted state and the status flags that software reads.

module tile_ctrl (
  input  logic             clk,
  input  logic             core_reset,

  // Descriptor queue
  input  logic             desc_valid,
  input  logic [127:0]     desc_data,
  output logic             desc_pop,

  // Frame registers and restart
  input  logic             frame_pending,
  input  logic [15:0][7:0] frame_weight,
  input  logic [23:0]      frame_tolerance,
  output logic             frame_ack,
  input  logic             restart,

  // Status
  output logic [12:0]      status_tile,
  output logic             status_halted,
  output logic             status_desc_dropped,
  output logic             status_pix_framing,
  output logic             status_hist_framing,
  output logic [15:0]      status_splat_drops,

  // Splat path
  output logic             splat_start,
  output logic             splat_buffer,
  output logic [5:0]       win_w,
  output logic [5:0]       win_h,
  output logic [15:0]      win_x,
  output logic [15:0]      win_y,
  output logic [15:0]      pose_x,
  output logic [15:0]      pose_y,
  output logic [15:0]      tx,
  output logic [15:0]      ty,
  output logic [15:0][7:0] weight,
  output logic [23:0]      tolerance,
  output logic             pix_halted,
  input  logic             splat_taken,
  input  logic [1:0]       splat_done,
  input  logic [1:0]       splat_drops,
  input  logic             pix_framing,

  // Resolve and tile mover
  output logic             side_buffer,
  output logic             resolve_start,
  output logic             load_start,
  output logic             hist_halted,
  input  logic             resolve_done,
  input  logic             load_done,
  input  logic             side_idle,
  input  logic             hist_framing
);

  typedef enum logic [1:0] {
    STEP_PRELOAD,
    STEP_SPLAT,
    STEP_SIDE,
    STEP_FINAL
  } step_t;

  // Local reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Inputs registered on arrival
  logic [1:0] splat_drops_q;
  logic       pix_framing_q;
  logic       resolve_done_q;
  logic       load_done_q;
  logic       side_idle_q;
  logic       hist_framing_q;
  logic       restart_q;
  logic       pending_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      splat_drops_q  <= 2'd0;
      pix_framing_q  <= 1'b0;
      resolve_done_q <= 1'b0;
      load_done_q    <= 1'b0;
      side_idle_q    <= 1'b1;
      hist_framing_q <= 1'b0;
      restart_q      <= 1'b0;
      pending_q      <= 1'b0;
    end else begin
      splat_drops_q  <= splat_drops;
      pix_framing_q  <= pix_framing;
      resolve_done_q <= resolve_done;
      load_done_q    <= load_done;
      side_idle_q    <= side_idle;
      hist_framing_q <= hist_framing;
      restart_q      <= restart;
      pending_q      <= frame_pending;
    end
  end

  // State
  logic        halted;
  step_t       step;
  logic        opening;
  logic        closing;
  logic        splat_busy;
  logic [1:0]  drain_busy;
  logic        resolve_busy;
  logic        load_busy;
  logic [12:0] expected_tile;

  // Queue head
  // The pop is registered, so the queue still shows the old head in the
  // cycle of desc_pop, and that head must not be judged a second time.
  logic [12:0] head_tile;
  logic        head_last;
  logic        head_usable;
  logic        head_match;

  assign head_tile   = desc_data[12:0];
  assign head_last   = desc_data[15];
  assign head_usable = desc_valid & ~desc_pop;
  assign head_match  = head_tile == expected_tile;

  // Next start
  // Issued means the side job's last request has gone out, served that the
  // pair queues have served every one. splat_taken and splat_done are
  // registers in lane 0 and are used as they arrive, which takes a cycle off
  // every swap. The pipes read the working set, so a tile start that copies
  // a new one waits until the tile before has left the pipes.
  logic [1:0] drained;
  logic       copy_due;
  logic       lanes_free;
  logic       side_issued;
  logic       side_served;
  logic       splat_ready;
  logic       side_ready;
  logic       go;
  logic       take;
  logic       drop;
  logic       copy_set;
  logic       copy_wait;
  logic       restart_go;

  assign drained     = ~(drain_busy & ~splat_done);
  assign copy_due    = pending_q & ~copy_wait;
  assign lanes_free  = ~(splat_busy & ~splat_taken);
  assign side_issued = ~(resolve_busy & ~resolve_done_q) & ~(load_busy & ~load_done_q);
  assign side_served = side_issued & side_idle_q;
  assign splat_ready = (step == STEP_SPLAT) & ~halted & lanes_free & side_served & head_usable
                     & (~copy_due | drained[splat_buffer]);

  always_comb begin
    case (step)
      STEP_PRELOAD: side_ready = side_issued;
      STEP_SIDE:    side_ready = side_issued & drained[~splat_buffer];
      STEP_FINAL:   side_ready = side_issued & drained[splat_buffer];
      default:      side_ready = 1'b0;
    endcase
  end

  assign take       = splat_ready & head_match;
  assign drop       = splat_ready & ~head_match;
  assign go         = take | (side_ready & ~halted);
  assign copy_set   = copy_due & (take | halted);
  assign restart_go = halted & restart_q;

  // Job sequence
  // Tile N splats into one buffer, and its side job reads tile N-1 out of
  // the other and loads tile N+1 into it, so the splat buffer flips at every
  // tile start and a side job takes the buffer the splat does not use.
  always_ff @(posedge clk) begin
    if (reset) begin
      halted        <= 1'b1;
      step          <= STEP_PRELOAD;
      opening       <= 1'b0;
      closing       <= 1'b0;
      splat_busy    <= 1'b0;
      drain_busy    <= 2'b00;
      resolve_busy  <= 1'b0;
      load_busy     <= 1'b0;
      splat_start   <= 1'b0;
      resolve_start <= 1'b0;
      load_start    <= 1'b0;
      splat_buffer  <= 1'b0;
      side_buffer   <= 1'b1;
      expected_tile <= 13'd0;
    end else begin
      splat_start   <= 1'b0;
      resolve_start <= 1'b0;
      load_start    <= 1'b0;

      if (splat_taken) begin
        splat_busy <= 1'b0;
      end
      for (int side = 0; side < 2; side++) begin
        if (splat_done[side]) begin
          drain_busy[side] <= 1'b0;
        end
      end
      if (resolve_done_q) begin
        resolve_busy <= 1'b0;
      end
      if (load_done_q) begin
        load_busy <= 1'b0;
      end

      if (restart_go) begin
        halted <= 1'b0;
      end

      if (go) begin
        case (step)
          STEP_PRELOAD: begin
            load_start  <= 1'b1;
            load_busy   <= 1'b1;
            side_buffer <= ~splat_buffer;
            opening     <= 1'b1;
            step        <= STEP_SPLAT;
          end
          STEP_SPLAT: begin
            splat_start                <= 1'b1;
            splat_busy                 <= 1'b1;
            splat_buffer               <= ~splat_buffer;
            drain_busy[~splat_buffer]  <= 1'b1;
            closing                    <= head_last;
            step                       <= STEP_SIDE;
            expected_tile              <= head_last ? 13'd0 : expected_tile + 13'd1;
          end
          STEP_SIDE: begin
            resolve_start <= ~opening;
            resolve_busy  <= ~opening;
            load_start    <= ~closing;
            load_busy     <= ~closing;
            side_buffer   <= ~splat_buffer;
            opening       <= 1'b0;
            step          <= closing ? STEP_FINAL : STEP_SPLAT;
          end
          default: begin
            resolve_start <= 1'b1;
            resolve_busy  <= 1'b1;
            side_buffer   <= splat_buffer;
            step          <= STEP_PRELOAD;
          end
        endcase
      end
    end
  end

  // Descriptor pops
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_pop <= 1'b0;
    end else begin
      desc_pop <= take | drop;
    end
  end

  // Descriptor fields for the splat path
  always_ff @(posedge clk) begin
    if (take) begin
      win_w  <= desc_data[21:16];
      win_h  <= desc_data[29:24];
      win_x  <= desc_data[47:32];
      win_y  <= desc_data[63:48];
      pose_x <= desc_data[79:64];
      pose_y <= desc_data[95:80];
      tx     <= desc_data[111:96];
      ty     <= desc_data[127:112];
    end
  end

  // Working set
  // While halted the set is copied as soon as it is pending. The pending flag
  // drops only two cycles after the acknowledge, so copy_wait keeps those
  // cycles from copying and acknowledging again.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_ack <= 1'b0;
      copy_wait <= 1'b0;
    end else begin
      frame_ack <= copy_set;
      copy_wait <= copy_set | (copy_wait & pending_q);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_set) begin
      weight    <= frame_weight;
      tolerance <= frame_tolerance;
    end
  end

  // Sticky status
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, status_splat_drops} + {15'd0, splat_drops_q};

  always_ff @(posedge clk) begin
    if (reset | restart_go) begin
      status_desc_dropped <= 1'b0;
      status_pix_framing  <= 1'b0;
      status_hist_framing <= 1'b0;
      status_splat_drops  <= 16'd0;
    end else begin
      if (drop) begin
        status_desc_dropped <= 1'b1;
      end
      if (pix_framing_q) begin
        status_pix_framing <= 1'b1;
      end
      if (hist_framing_q) begin
        status_hist_framing <= 1'b1;
      end
      status_splat_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

  assign status_tile   = expected_tile;
  assign status_halted = halted;
  assign pix_halted    = halted;
  assign hist_halted   = halted;

endmodule
