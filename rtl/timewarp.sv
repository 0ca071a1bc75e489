// Per-eye timewarp engine with history fill

module timewarp #(
  parameter int PIPES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Rendered pixels in
  input  logic [127:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,

  // History in
  input  logic [127:0] s_hist_tdata,
  input  logic         s_hist_tvalid,
  output logic         s_hist_tready,
  input  logic         s_hist_tuser,
  input  logic         s_hist_tlast,

  // Warped pixels out
  output logic [63:0]  m_warp_tdata,
  output logic         m_warp_tvalid,
  input  logic         m_warp_tready,
  output logic         m_warp_tuser,
  output logic         m_warp_tlast,

  // History out
  output logic [127:0] m_hist_tdata,
  output logic         m_hist_tvalid,
  input  logic         m_hist_tready,
  output logic         m_hist_tuser,
  output logic         m_hist_tlast,

  // Register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Pipes 0 to PAIRED-1 serve banks p and p + 8, the rest one bank each.
  localparam int PAIRED = 16 - PIPES;

  // The chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // Resets
  logic core_reset;
  logic core_flush;
  logic core_flush_request;
  logic core_flush_acknowledge;
  logic ring_reset;
  logic ring_flush;
  logic ring_flush_request;
  logic ring_flush_acknowledge;

  // The ring answers a flush request within five clk_ring cycles, and the
  // core within five clk_core cycles, each plus three cycles of the
  // requester's acknowledge synchronizer.
  reset_ctrl #(
    .ANSWER_CYCLES (56)
  ) u_rst_core (
    .clk                    (clk_core),
    .rst_n                  (rst_core_n),
    .domain_reset           (core_reset),
    .crossing_reset         (core_flush),
    .flush_request          (core_flush_request),
    .peer_flush_acknowledge (ring_flush_acknowledge),
    .peer_flush_request     (ring_flush_request),
    .flush_acknowledge      (core_flush_acknowledge)
  );

  reset_ctrl #(
    .ANSWER_CYCLES (4)
  ) u_rst_ring (
    .clk                    (clk_ring),
    .rst_n                  (rst_ring_n),
    .domain_reset           (ring_reset),
    .crossing_reset         (ring_flush),
    .flush_request          (ring_flush_request),
    .peer_flush_acknowledge (core_flush_acknowledge),
    .peer_flush_request     (core_flush_request),
    .flush_acknowledge      (ring_flush_acknowledge)
  );

  // Ring node
  logic             desc_write_start;
  logic             desc_write_valid;
  logic [3:0]       desc_write_index;
  logic [7:0]       desc_write_byte;
  logic [2:0]       desc_free;
  logic             desc_overflow;
  logic [15:0][7:0] staging_weight;
  logic [23:0]      staging_tolerance;
  logic             commit_write;
  logic             restart_write;
  logic             commit_pending;
  logic             status_request;
  logic             status_done;
  logic             status_held;
  logic [12:0]      snapshot_tile;
  logic             snapshot_halted;
  logic             snapshot_desc_dropped;
  logic             snapshot_pix_framing;
  logic             snapshot_hist_framing;
  logic [15:0]      snapshot_splat_drops;

  ring_slave u_ring (
    .clk_ring              (clk_ring),
    .ring_reset            (ring_reset),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .desc_write_start      (desc_write_start),
    .desc_write_valid      (desc_write_valid),
    .desc_write_index      (desc_write_index),
    .desc_write_byte       (desc_write_byte),
    .desc_free             (desc_free),
    .desc_overflow         (desc_overflow),
    .staging_weight        (staging_weight),
    .staging_tolerance     (staging_tolerance),
    .commit_write          (commit_write),
    .restart_write         (restart_write),
    .commit_pending        (commit_pending),
    .status_request        (status_request),
    .status_done           (status_done),
    .status_held           (status_held),
    .snapshot_tile         (snapshot_tile),
    .snapshot_halted       (snapshot_halted),
    .snapshot_desc_dropped (snapshot_desc_dropped),
    .snapshot_pix_framing  (snapshot_pix_framing),
    .snapshot_hist_framing (snapshot_hist_framing),
    .snapshot_splat_drops  (snapshot_splat_drops)
  );

  // Descriptor queue
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_pop;

  desc_fifo u_desc_fifo (
    .clk_ring         (clk_ring),
    .ring_flush       (ring_flush),
    .desc_write_start (desc_write_start),
    .desc_write_valid (desc_write_valid),
    .desc_write_index (desc_write_index),
    .desc_write_byte  (desc_write_byte),
    .desc_free        (desc_free),
    .desc_overflow    (desc_overflow),
    .clk_core         (clk_core),
    .core_flush       (core_flush),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_pop         (desc_pop)
  );

  // Frame crossing
  logic             frame_pending;
  logic [15:0][7:0] frame_weight;
  logic [23:0]      frame_tolerance;
  logic             frame_ack;
  logic             restart;
  logic [12:0]      status_tile;
  logic             status_halted;
  logic             status_desc_dropped;
  logic             status_pix_framing;
  logic             status_hist_framing;
  logic [15:0]      status_splat_drops;

  frame_sync u_frame_sync (
    .clk_ring              (clk_ring),
    .ring_reset            (ring_reset),
    .ring_flush            (ring_flush),
    .staging_weight        (staging_weight),
    .staging_tolerance     (staging_tolerance),
    .commit_write          (commit_write),
    .restart_write         (restart_write),
    .status_request        (status_request),
    .commit_pending        (commit_pending),
    .status_done           (status_done),
    .status_held           (status_held),
    .frame_weight          (frame_weight),
    .frame_tolerance       (frame_tolerance),
    .snapshot_tile         (snapshot_tile),
    .snapshot_halted       (snapshot_halted),
    .snapshot_desc_dropped (snapshot_desc_dropped),
    .snapshot_pix_framing  (snapshot_pix_framing),
    .snapshot_hist_framing (snapshot_hist_framing),
    .snapshot_splat_drops  (snapshot_splat_drops),
    .clk_core              (clk_core),
    .core_flush            (core_flush),
    .frame_pending         (frame_pending),
    .frame_ack             (frame_ack),
    .restart               (restart),
    .status_tile           (status_tile),
    .status_halted         (status_halted),
    .status_desc_dropped   (status_desc_dropped),
    .status_pix_framing    (status_pix_framing),
    .status_hist_framing   (status_hist_framing),
    .status_splat_drops    (status_splat_drops)
  );

  // Tile control
  logic             splat_start;
  logic             splat_buffer;
  logic [5:0]       win_w;
  logic [5:0]       win_h;
  logic [15:0]      win_x;
  logic [15:0]      win_y;
  logic [15:0]      pose_x;
  logic [15:0]      pose_y;
  logic [15:0]      tx;
  logic [15:0]      ty;
  logic [15:0][7:0] weight;
  logic [23:0]      tolerance;
  logic             pix_halted;
  logic             splat_taken;
  logic [1:0]       splat_done;
  logic [1:0]       splat_drops;
  logic             pix_framing;
  logic             side_buffer;
  logic             resolve_start;
  logic             load_start;
  logic             hist_halted;
  logic             resolve_done;
  logic             load_done;
  logic             side_idle;
  logic             hist_framing;

  tile_ctrl u_tile_ctrl (
    .clk                 (clk_core),
    .core_reset          (core_reset),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_pop            (desc_pop),
    .frame_pending       (frame_pending),
    .frame_weight        (frame_weight),
    .frame_tolerance     (frame_tolerance),
    .frame_ack           (frame_ack),
    .restart             (restart),
    .status_tile         (status_tile),
    .status_halted       (status_halted),
    .status_desc_dropped (status_desc_dropped),
    .status_pix_framing  (status_pix_framing),
    .status_hist_framing (status_hist_framing),
    .status_splat_drops  (status_splat_drops),
    .splat_start         (splat_start),
    .splat_buffer        (splat_buffer),
    .win_w               (win_w),
    .win_h               (win_h),
    .win_x               (win_x),
    .win_y               (win_y),
    .pose_x              (pose_x),
    .pose_y              (pose_y),
    .tx                  (tx),
    .ty                  (ty),
    .weight              (weight),
    .tolerance           (tolerance),
    .pix_halted          (pix_halted),
    .splat_taken         (splat_taken),
    .splat_done          (splat_done),
    .splat_drops         (splat_drops),
    .pix_framing         (pix_framing),
    .side_buffer         (side_buffer),
    .resolve_start       (resolve_start),
    .load_start          (load_start),
    .hist_halted         (hist_halted),
    .resolve_done        (resolve_done),
    .load_done           (load_done),
    .side_idle           (side_idle),
    .hist_framing        (hist_framing)
  );

  // Warp lanes
  logic [1:0]       lane_tready;
  logic [1:0]       lane_splat_taken;
  logic [1:0][1:0]  lane_splat_done;
  logic [1:0][1:0]  lane_splat_drops;
  logic [1:0]       lane_pix_framing;
  logic [1:0]       lane_busy;
  logic [1:0][4:0]  lane_column;
  logic [1:0][5:0]  lane_row;
  logic [1:0]       lane_valid;
  logic [1:0]       lane_drop;
  logic [1:0]       lane_splat_valid;
  logic [1:0][3:0]  lane_bank;
  logic [1:0][6:0]  lane_addr;
  logic [1:0][29:0] lane_color;
  logic [1:0][23:0] lane_depth;
  logic [1:0]       lane_ahead_valid;
  logic [1:0][3:0]  lane_ahead_bank;
  logic             advance;
  logic [1:0]       xbar_flight;
  logic [PIPES-1:0][1:0] pipe_busy;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    warp_lane #(
      .LANE  (lane),
      .PIPES (PIPES)
    ) u_lane (
      .clk          (clk_core),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .pixel        (s_pix_tdata[64 * lane +: 54]),
      .s_pix_tvalid (s_pix_tvalid),
      .s_pix_tuser  (s_pix_tuser),
      .s_pix_tlast  (s_pix_tlast),
      .s_pix_tready (lane_tready[lane]),
      .splat_start  (splat_start),
      .splat_buffer (splat_buffer),
      .win_w        (win_w),
      .win_h        (win_h),
      .win_x        (win_x),
      .win_y        (win_y),
      .pose_x       (pose_x),
      .pose_y       (pose_y),
      .tx           (tx),
      .ty           (ty),
      .pix_halted   (pix_halted),
      .splat_taken  (lane_splat_taken[lane]),
      .splat_done   (lane_splat_done[lane]),
      .splat_drops  (lane_splat_drops[lane]),
      .pix_framing  (lane_pix_framing[lane]),
      .lane_busy    (lane_busy[lane]),
      .lane_column  (lane_column[lane]),
      .lane_row     (lane_row[lane]),
      .lane_valid   (lane_valid[lane]),
      .lead_busy    (lane_busy[0]),
      .lead_column  (lane_column[0]),
      .lead_row     (lane_row[0]),
      .lead_valid   (lane_valid[0]),
      .drop         (lane_drop[lane]),
      .partner_drop (lane_drop[1 - lane]),
      .advance      (advance),
      .xbar_flight  (xbar_flight),
      .pipe_busy    (pipe_busy),
      .splat_valid  (lane_splat_valid[lane]),
      .splat_bank   (lane_bank[lane]),
      .splat_addr   (lane_addr[lane]),
      .splat_color  (lane_color[lane]),
      .splat_depth  (lane_depth[lane]),
      .ahead_valid  (lane_ahead_valid[lane]),
      .ahead_bank   (lane_ahead_bank[lane])
    );
  end

  // Lane 0 runs the handshake, the window and the tile's counts.
  assign s_pix_tready = lane_tready[0];
  assign splat_taken  = lane_splat_taken[0];
  assign splat_done   = lane_splat_done[0];
  assign splat_drops  = lane_splat_drops[0];
  assign pix_framing  = lane_pix_framing[0];

  // Crossbar
  logic [15:0]       splat_valid;
  logic [15:0]       splat_lane;
  logic [1:0][6:0]   bus_addr;
  logic [1:0][29:0]  bus_color;
  logic [1:0][23:0]  bus_depth;
  logic [15:0]       splat_credit;

  bank_xbar u_xbar (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .lane_valid   (lane_splat_valid),
    .lane_bank    (lane_bank),
    .lane_addr    (lane_addr),
    .lane_color   (lane_color),
    .lane_depth   (lane_depth),
    .ahead_valid  (lane_ahead_valid),
    .ahead_bank   (lane_ahead_bank),
    .advance      (advance),
    .flight       (xbar_flight),
    .splat_valid  (splat_valid),
    .splat_lane   (splat_lane),
    .bus_addr     (bus_addr),
    .bus_color    (bus_color),
    .bus_depth    (bus_depth),
    .splat_credit (splat_credit)
  );

  // Bank pipes
  logic [15:0]       bank_read_valid;
  logic [15:0][6:0]  bank_read_addr;
  logic [15:0]       bank_read_ready;
  logic [15:0][63:0] bank_read_data;
  logic [15:0]       bank_write_valid;
  logic [15:0][6:0]  bank_write_addr;
  logic [15:0][63:0] bank_write_data;
  logic [15:0]       bank_write_soon;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_pipe
    localparam int BANKS = (pipe < PAIRED) ? 2 : 1;
    localparam int FIRST = (pipe < 8) ? pipe : pipe + PAIRED;

    logic [BANKS-1:0]       pipe_read_valid;
    logic [6:0]             pipe_read_addr;
    logic [BANKS-1:0]       pipe_read_ready;
    logic [BANKS-1:0][63:0] pipe_read_data;
    logic [BANKS-1:0]       pipe_write_valid;
    logic [6:0]             pipe_write_addr;
    logic [63:0]            pipe_write_data;
    logic [BANKS-1:0]       pipe_write_soon;
    logic [BANKS-1:0]       pipe_splat_valid;
    logic [BANKS-1:0]       pipe_splat_lane;
    logic [BANKS-1:0]       pipe_splat_credit;

    bank_rmw #(
      .BANKS (BANKS)
    ) u_rmw (
      .clk          (clk_core),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .weight       (weight),
      .tolerance    (tolerance),
      .splat_valid  (pipe_splat_valid),
      .splat_lane   (pipe_splat_lane),
      .bus_addr     (bus_addr),
      .bus_color    (bus_color),
      .bus_depth    (bus_depth),
      .splat_credit (pipe_splat_credit),
      .read_valid   (pipe_read_valid),
      .read_addr    (pipe_read_addr),
      .read_ready   (pipe_read_ready),
      .read_data    (pipe_read_data),
      .write_valid  (pipe_write_valid),
      .write_addr   (pipe_write_addr),
      .write_data   (pipe_write_data),
      .write_soon   (pipe_write_soon),
      .busy         (pipe_busy[pipe])
    );

    // Bank links, the pipe's first bank in slot 0 and bank + 8 in slot 1
    for (genvar slot = 0; slot < BANKS; slot++) begin : gen_link
      localparam int BANK = FIRST + 8 * slot;

      assign pipe_splat_valid[slot] = splat_valid[BANK];
      assign pipe_splat_lane[slot]  = splat_lane[BANK];
      assign splat_credit[BANK]     = pipe_splat_credit[slot];

      assign bank_read_valid[BANK]  = pipe_read_valid[slot];
      assign bank_read_addr[BANK]   = pipe_read_addr;
      assign pipe_read_ready[slot]  = bank_read_ready[BANK];
      assign pipe_read_data[slot]   = bank_read_data[BANK];
      assign bank_write_valid[BANK] = pipe_write_valid[slot];
      assign bank_write_addr[BANK]  = pipe_write_addr;
      assign bank_write_data[BANK]  = pipe_write_data;
      assign bank_write_soon[BANK]  = pipe_write_soon[slot];
    end
  end

  // Resolve-side ports of the macro pairs
  logic [7:0]             rs_valid;
  logic [7:0]             rs_write;
  logic [7:0][6:0]        rs_addr;
  logic [7:0][127:0]      rs_wdata;
  logic [7:0]             rs_credit;
  logic [7:0]             rs_rvalid;
  logic [7:0][127:0]      rs_rdata;
  logic [7:0]             pair_serve;
  logic [7:0]             pair_serve_write;
  logic [7:0][6:0]        pair_serve_addr;
  logic [7:0][1:0][63:0]  pair_serve_data;
  logic [7:0]             pair_hold_reads;

  for (genvar pair = 0; pair < 8; pair++) begin : gen_pair
    bank_pair u_pair (
      .clk         (clk_core),
      .scan_en     (scan_en),
      .core_reset  (core_reset),
      .rs_valid    (rs_valid[pair]),
      .rs_write    (rs_write[pair]),
      .rs_addr     (rs_addr[pair]),
      .rs_wdata    (rs_wdata[pair]),
      .rs_credit   (rs_credit[pair]),
      .rs_rvalid   (rs_rvalid[pair]),
      .rs_rdata    (rs_rdata[pair]),
      .write_soon  (bank_write_soon[2 * pair +: 2]),
      .read_data   (bank_read_data[2 * pair +: 2]),
      .serve       (pair_serve[pair]),
      .serve_write (pair_serve_write[pair]),
      .serve_addr  (pair_serve_addr[pair]),
      .serve_data  (pair_serve_data[pair]),
      .hold_reads  (pair_hold_reads[pair])
    );
  end

  // Bank ports and memories
  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    logic        ram_enable;
    logic        ram_write;
    logic [6:0]  ram_addr;
    logic [63:0] ram_wdata;

    bank_port u_port (
      .write_valid (bank_write_valid[bank]),
      .write_addr  (bank_write_addr[bank]),
      .write_data  (bank_write_data[bank]),
      .serve       (pair_serve[bank / 2]),
      .serve_write (pair_serve_write[bank / 2]),
      .serve_addr  (pair_serve_addr[bank / 2]),
      .serve_data  (pair_serve_data[bank / 2][bank % 2]),
      .hold_reads  (pair_hold_reads[bank / 2]),
      .read_valid  (bank_read_valid[bank]),
      .read_addr   (bank_read_addr[bank]),
      .read_ready  (bank_read_ready[bank]),
      .ram_enable  (ram_enable),
      .ram_write   (ram_write),
      .ram_addr    (ram_addr),
      .ram_wdata   (ram_wdata)
    );

    bank_sram u_bank_sram (
      .clk    (clk_core),
      .enable (ram_enable),
      .write  (ram_write),
      .addr   (ram_addr),
      .wdata  (ram_wdata),
      .rdata  (bank_read_data[bank])
    );
  end

  // Resolve and history load
  logic         load_valid;
  logic [127:0] load_data;
  logic         load_ready;

  tile_mover u_mover (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .s_hist_tdata  (s_hist_tdata),
    .s_hist_tvalid (s_hist_tvalid),
    .s_hist_tuser  (s_hist_tuser),
    .s_hist_tlast  (s_hist_tlast),
    .s_hist_tready (s_hist_tready),
    .load_start    (load_start),
    .hist_halted   (hist_halted),
    .hist_framing  (hist_framing),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_ready    (load_ready)
  );

  resolve u_resolve (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .side_buffer   (side_buffer),
    .resolve_start (resolve_start),
    .load_start    (load_start),
    .resolve_done  (resolve_done),
    .load_done     (load_done),
    .idle          (side_idle),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .rs_valid      (rs_valid),
    .rs_write      (rs_write),
    .rs_addr       (rs_addr),
    .rs_wdata      (rs_wdata),
    .rs_credit     (rs_credit),
    .rs_rvalid     (rs_rvalid),
    .rs_rdata      (rs_rdata),
    .m_warp_tdata  (m_warp_tdata),
    .m_warp_tvalid (m_warp_tvalid),
    .m_warp_tuser  (m_warp_tuser),
    .m_warp_tlast  (m_warp_tlast),
    .m_warp_tready (m_warp_tready),
    .m_hist_tdata  (m_hist_tdata),
    .m_hist_tvalid (m_hist_tvalid),
    .m_hist_tuser  (m_hist_tuser),
    .m_hist_tlast  (m_hist_tlast),
    .m_hist_tready (m_hist_tready)
  );

endmodule
