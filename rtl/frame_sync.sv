// Crossings between the ring node and tile control other than the descriptor
// queue. A commit copies the staging set into the committed set and toggles a
// request. The core copies the committed set at a tile start and toggles the
// acknowledge, and the committed set changes only while the two toggles agree.
// Restart is a toggle turned back into a core pulse, and a status read
// toggles a request that the core answers with a snapshot of its status.

module frame_sync (
  // ring side
  input  logic             clk_ring,
  input  logic             ring_reset,
  input  logic             ring_flush,
  input  logic [15:0][7:0] staging_weight,
  input  logic [23:0]      staging_tolerance,
  input  logic             commit_write,
  input  logic             restart_write,
  input  logic             status_request,
  output logic             commit_pending,
  output logic             status_done,
  output logic             status_held,

  // committed set, ring flops read by the core while frame_pending is high
  output logic [15:0][7:0] frame_weight,
  output logic [23:0]      frame_tolerance,

  // status snapshot, core flops read by the ring after status_done
  output logic [12:0]      snapshot_tile,
  output logic             snapshot_halted,
  output logic             snapshot_desc_dropped,
  output logic             snapshot_pix_framing,
  output logic             snapshot_hist_framing,
  output logic [15:0]      snapshot_splat_drops,

  // core side
  input  logic             clk_core,
  input  logic             core_flush,
  output logic             frame_pending,
  input  logic             frame_ack,
  output logic             restart,
  input  logic [12:0]      status_tile,
  input  logic             status_halted,
  input  logic             status_desc_dropped,
  input  logic             status_pix_framing,
  input  logic             status_hist_framing,
  input  logic [15:0]      status_splat_drops
);

  // Commit, ring side
  logic commit_request;
  logic commit_acknowledge;
  logic commit_acknowledge_ring;
  logic commit_waiting;
  logic commit_now;

  sync_cell u_commit_acknowledge_sync (
    .clk (clk_ring),
    .d   (commit_acknowledge),
    .q   (commit_acknowledge_ring)
  );

  assign commit_now = (commit_write || commit_waiting) && !ring_flush
                      && commit_request == commit_acknowledge_ring;

  assign commit_pending = commit_request != commit_acknowledge_ring || commit_waiting;

  // The request toggle is flushed to 1 against an acknowledge of 0, so that
  // after either reset the committed set counts as pending on both sides.
  always_ff @(posedge clk_ring) begin
    if (ring_flush)
      commit_request <= 1'b1;
    else if (commit_now)
      commit_request <= !commit_request;
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset)
      commit_waiting <= 1'b0;
    else if (commit_now)
      commit_waiting <= 1'b0;
    else if (commit_write)
      commit_waiting <= 1'b1;
  end

  // Committed set. During a ring reset it takes the staging reset values, but
  // only once the core holds its end (ring_flush), since the core may be
  // copying it until then.
  always_ff @(posedge clk_ring) begin
    if ((ring_reset && ring_flush) || commit_now) begin
      frame_weight    <= staging_weight;
      frame_tolerance <= staging_tolerance;
    end
  end

  // Commit, core side
  logic commit_request_core;
  logic frame_taken;

  sync_cell u_commit_request_sync (
    .clk (clk_core),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  assign frame_taken = frame_ack && frame_pending;

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      commit_acknowledge <= 1'b0;
      frame_pending      <= 1'b0;
    end else begin
      commit_acknowledge <= commit_acknowledge ^ frame_taken;
      frame_pending      <= commit_request_core ^ commit_acknowledge ^ frame_taken;
    end
  end

  // Restart
  logic restart_toggle;
  logic restart_toggle_core;
  logic restart_seen;

  always_ff @(posedge clk_ring) begin
    if (ring_flush)
      restart_toggle <= 1'b0;
    else if (restart_write)
      restart_toggle <= !restart_toggle;
  end

  sync_cell u_restart_sync (
    .clk (clk_core),
    .d   (restart_toggle),
    .q   (restart_toggle_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      restart_seen <= 1'b0;
      restart      <= 1'b0;
    end else begin
      restart_seen <= restart_toggle_core;
      restart      <= restart_toggle_core != restart_seen;
    end
  end

  // Status read, ring side. A request that meets a flush, or that is waiting
  // when one starts, is answered at once with status_held set.
  logic status_toggle;
  logic status_waiting;
  logic status_acknowledge;
  logic status_acknowledge_ring;

  sync_cell u_status_acknowledge_sync (
    .clk (clk_ring),
    .d   (status_acknowledge),
    .q   (status_acknowledge_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_flush) begin
      status_toggle  <= 1'b0;
      status_waiting <= 1'b0;
      status_done    <= status_request || status_waiting;
      status_held    <= 1'b1;
    end else if (status_request) begin
      status_toggle  <= !status_toggle;
      status_waiting <= 1'b1;
      status_done    <= 1'b0;
    end else if (status_waiting && status_acknowledge_ring == status_toggle) begin
      status_waiting <= 1'b0;
      status_done    <= 1'b1;
      status_held    <= 1'b0;
    end else begin
      status_done    <= 1'b0;
    end
  end

  // Status read, core side
  logic status_request_core;

  sync_cell u_status_request_sync (
    .clk (clk_core),
    .d   (status_toggle),
    .q   (status_request_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_flush)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= status_request_core;
  end

  always_ff @(posedge clk_core) begin
    if (status_request_core != status_acknowledge) begin
      snapshot_tile         <= status_tile;
      snapshot_halted       <= status_halted;
      snapshot_desc_dropped <= status_desc_dropped;
      snapshot_pix_framing  <= status_pix_framing;
      snapshot_hist_framing <= status_hist_framing;
      snapshot_splat_drops  <= status_splat_drops;
    end
  end

endmodule
