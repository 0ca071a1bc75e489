// Self-checking top-level bench of the timewarp engine. It plays a case
// written by the reference model into the streams and the register ring,
// compares every output beat and the final status with the case, and adds
// directed checks of the ring, the descriptor queue, commits and resets.
// The run is chosen by +test=NAME and ends with BENCH PASS or BENCH FAIL.
module timewarp_tb;
  import tb_pkg::*;

  localparam int TILE_BEATS = 512;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_WRITES = 256;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] CORE_STATUS = 8'h04;
  localparam logic [7:0] SPLAT_DROPS = 8'h05;
  localparam logic [7:0] TOLERANCE = 8'h08;
  localparam logic [7:0] WEIGHT = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5457_0200;
  localparam logic [31:0] RESTART = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] OVERFLOW = 32'h100;
  localparam logic [31:0] COMMIT_PENDING = 32'h200;
  localparam logic [31:0] HALTED = 32'h1_0000;
  localparam logic [31:0] TOLERANCE_RESET = 32'h0001_0000;
  localparam logic [7:0] WEIGHT_RESET[16] = '{8'd255, 8'd128, 8'd85, 8'd64, 8'd51, 8'd43, 8'd37, 8'd32,
                                              8'd28, 8'd26, 8'd23, 8'd21, 8'd20, 8'd18, 8'd17, 8'd16};

  // Sustained pixels per clock that the workload must reach
  localparam real SUSTAINED_TARGET = 1.8;

  // A descriptor written later than this before its tile's first s_pix beat
  // may delay the tile, and the rate would then measure the bench.
  localparam realtime DESCRIPTOR_LEAD_NS = 600.0;

  // A commit whose write ends this long before a tile start is used by that tile
  localparam realtime COMMIT_LEAD_NS = 40.0;

  // Cycles that s_pix holds back the last beat of tile K - 1 in commit_swap,
  // longer than a splat takes from the crossbar to the end of its pipe
  localparam int SWAP_HOLD_CYCLES = 20;

  // Core-side reset window in which every stream port must be quiet
  localparam int RESET_QUIET_FROM = 8;
  localparam int RESET_QUIET_TO = 16;

  // Clocks and resets

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;

  real core_period_ns = 1.0;
  real ring_period_ns = 9.97;
  real ring_phase_ns = 3.3;
  int  seed = 1;
  int  filler_beats = 2;

  // Ports

  logic [127:0] s_pix_tdata;
  logic         s_pix_tvalid;
  logic         s_pix_tready;
  logic         s_pix_tuser;
  logic         s_pix_tlast;
  logic [127:0] s_hist_tdata;
  logic         s_hist_tvalid;
  logic         s_hist_tready;
  logic         s_hist_tuser;
  logic         s_hist_tlast;
  logic [63:0]  m_warp_tdata;
  logic         m_warp_tvalid;
  logic         m_warp_tready;
  logic         m_warp_tuser;
  logic         m_warp_tlast;
  logic [127:0] m_hist_tdata;
  logic         m_hist_tvalid;
  logic         m_hist_tready;
  logic         m_hist_tuser;
  logic         m_hist_tlast;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  timewarp dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .s_hist_tdata   (s_hist_tdata),
    .s_hist_tvalid  (s_hist_tvalid),
    .s_hist_tready  (s_hist_tready),
    .s_hist_tuser   (s_hist_tuser),
    .s_hist_tlast   (s_hist_tlast),
    .m_warp_tdata   (m_warp_tdata),
    .m_warp_tvalid  (m_warp_tvalid),
    .m_warp_tready  (m_warp_tready),
    .m_warp_tuser   (m_warp_tuser),
    .m_warp_tlast   (m_warp_tlast),
    .m_hist_tdata   (m_hist_tdata),
    .m_hist_tvalid  (m_hist_tvalid),
    .m_hist_tready  (m_hist_tready),
    .m_hist_tuser   (m_hist_tuser),
    .m_hist_tlast   (m_hist_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core-side reset checks

  bit checks_on = 0;
  int core_after_rise = -1;
  bit core_quiet;
  bit watch_first_access = 0;
  bit first_access_seen = 0;
  bit first_access_taken = 0;
  int first_access_cycle = 0;

  assign core_quiet = !rst_core_n || (core_after_rise >= 1 && core_after_rise <= RESET_QUIET_TO);

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_after_rise = 0;
    else if (core_after_rise >= 0)
      core_after_rise = (core_after_rise > 100000) ? -1 : core_after_rise + 1;

    if (checks_on && core_after_rise >= RESET_QUIET_FROM && core_after_rise <= RESET_QUIET_TO
        && (s_pix_tready || s_hist_tready || m_warp_tvalid || m_hist_tvalid))
      fail($sformatf("core in reset %0d cycles after rst_core_n rose, yet s_pix_tready %b s_hist_tready %b m_warp_tvalid %b m_hist_tvalid %b",
                     core_after_rise, s_pix_tready, s_hist_tready, m_warp_tvalid, m_hist_tvalid));

    if (watch_first_access && rst_core_n && core_after_rise > RESET_QUIET_TO && s_pix_tready) begin
      watch_first_access = 0;
      first_access_seen = 1;
      first_access_taken = s_pix_tvalid;
      first_access_cycle = core_after_rise;
    end
  end

  // Stream and ring agents

  tb_axis_source #(.WIDTH(128), .DEPTH(MAX_BEATS), .NAME("s_pix")) u_pix (
    .clk(clk_core), .tdata(s_pix_tdata), .tvalid(s_pix_tvalid), .tuser(s_pix_tuser), .tlast(s_pix_tlast),
    .tready(s_pix_tready)
  );

  tb_axis_source #(.WIDTH(128), .DEPTH(MAX_BEATS), .NAME("s_hist")) u_hist (
    .clk(clk_core), .tdata(s_hist_tdata), .tvalid(s_hist_tvalid), .tuser(s_hist_tuser), .tlast(s_hist_tlast),
    .tready(s_hist_tready)
  );

  tb_axis_sink #(.WIDTH(64), .DEPTH(MAX_BEATS), .TILE_BEATS(TILE_BEATS), .NAME("m_warp")) u_warp (
    .clk(clk_core), .tdata(m_warp_tdata), .tvalid(m_warp_tvalid), .tuser(m_warp_tuser), .tlast(m_warp_tlast),
    .tready(m_warp_tready), .checks_on(checks_on), .in_reset(core_quiet)
  );

  tb_axis_sink #(.WIDTH(128), .DEPTH(MAX_BEATS), .TILE_BEATS(TILE_BEATS), .NAME("m_hist")) u_mhist (
    .clk(clk_core), .tdata(m_hist_tdata), .tvalid(m_hist_tvalid), .tuser(m_hist_tuser), .tlast(m_hist_tlast),
    .tready(m_hist_tready), .checks_on(checks_on), .in_reset(core_quiet)
  );

  tb_ring_master u_ring (
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid)
  );

  // Case data

  localparam string CASE_FILES[7] = '{"regs.hex", "desc.hex", "tiles.hex", "pix.hex", "hist.hex", "warp.hex", "mhist.hex"};

  string        case_root = "tests/cases";
  string        case_name = "";
  logic [31:0]  counts[11];
  logic [39:0]  writes[MAX_WRITES];
  logic [39:0]  commit_writes[MAX_WRITES];
  logic [127:0] descriptors[MAX_DESCRIPTORS];
  logic [31:0]  tiles[MAX_DESCRIPTORS];
  int           descriptor_count = 0;
  int           write_count = 0;
  int           commit_index = 0;
  int           commit_write_count = 0;
  int           repeats = 1;

  int next_descriptor = 0;
  bit commit_sent = 0;
  bit queue_before_commit = 0;
  realtime descriptor_written[MAX_DESCRIPTORS];

  // Watchdog

  realtime deadline = 200_000;

  function automatic void extend_watchdog(realtime span_ns);
    deadline = $realtime + span_ns;
  endfunction

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail("watchdog expired");
        end_run();
      end
    end
  end

  // Print the verdict and stop. The calling process never returns, so that
  // nothing runs between the verdict and the end of the simulation.
  task automatic end_run();
    stage = "end";
    if (errors != 0 && !ended)
      $display("%0d errors", errors);
    verdict();
    forever
      #1000;
  endtask

  // Case loading

  function automatic int file_lines(string path, int expected);
    string problem;
    int lines;
    lines = hex_lines(path, problem);
    if (lines < 0)
      fail(problem);
    else if (expected >= 0 && lines != expected)
      fail($sformatf("%s holds %0d lines, %0d expected", path, lines, expected));
    return lines;
  endfunction

  task automatic do_load_case(string name);
    string folder;
    int errors_before;
    int lines_wanted[7];
    errors_before = errors;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    note({"case ", folder});

    if (file_lines({folder, "counts.hex"}, 11) != 11)
      end_run();
    $readmemh({folder, "counts.hex"}, counts);
    descriptor_count = int'(counts[0]);
    write_count = int'(counts[5]);
    commit_index = int'(counts[9]);
    commit_write_count = int'(counts[10]);
    if (descriptor_count < 1 || descriptor_count > MAX_DESCRIPTORS || write_count > MAX_WRITES
        || commit_write_count > MAX_WRITES || commit_index >= descriptor_count
        || int'(counts[1]) > MAX_BEATS || int'(counts[2]) > MAX_BEATS
        || int'(counts[3]) > MAX_BEATS || int'(counts[4]) > MAX_BEATS)
      fail($sformatf("counts.hex is out of the bench's range: %p", counts));
    if ((commit_index == 0) != (commit_write_count == 0))
      fail("counts.hex gives a commit tile without commit writes, or writes without a tile");
    if (errors != errors_before)
      end_run();

    lines_wanted = '{write_count, descriptor_count, descriptor_count,
                     int'(counts[1]), int'(counts[2]), int'(counts[3]), int'(counts[4])};
    foreach (CASE_FILES[i])
      void'(file_lines({folder, CASE_FILES[i]}, lines_wanted[i]));
    if (commit_write_count > 0)
      void'(file_lines({folder, "regs_commit.hex"}, commit_write_count));
    if (errors != errors_before)
      end_run();

    if (write_count > 0)
      $readmemh({folder, "regs.hex"}, writes, 0, write_count - 1);
    if (commit_write_count > 0)
      $readmemh({folder, "regs_commit.hex"}, commit_writes, 0, commit_write_count - 1);
    $readmemh({folder, "desc.hex"}, descriptors, 0, descriptor_count - 1);
    $readmemh({folder, "tiles.hex"}, tiles, 0, descriptor_count - 1);
    u_pix.load({folder, "pix.hex"}, int'(counts[1]));
    u_hist.load({folder, "hist.hex"}, int'(counts[2]));
    u_warp.load({folder, "warp.hex"}, int'(counts[3]));
    u_mhist.load({folder, "mhist.hex"}, int'(counts[4]));
    repeats = 1;
    next_descriptor = 0;
    commit_sent = 0;
    if (errors != errors_before)
      end_run();
  endtask

  // Play the loaded case twice in a row. Each frame of a case depends only on
  // its own inputs, so the second pass expects the same outputs again.
  function automatic void play_twice();
    repeats = 2;
    u_pix.repeats = 2;
    u_hist.repeats = 2;
    u_warp.repeats = 2;
    u_mhist.repeats = 2;
  endfunction

  function automatic int descriptor_total();
    return descriptor_count * repeats;
  endfunction

  function automatic logic [127:0] descriptor(int index);
    return descriptors[index % descriptor_count];
  endfunction

  function automatic int descriptor_tile(int index);
    logic [127:0] value;
    value = descriptors[index % descriptor_count];
    return int'(value[12:0]);
  endfunction

  function automatic int first_beat(int index);
    return int'(tiles[index % descriptor_count][15:0]) + (index / descriptor_count) * int'(counts[1]);
  endfunction

  function automatic int beat_count(int index);
    return int'(tiles[index % descriptor_count][31:16]);
  endfunction

  task automatic require(bit condition, string message);
    if (!condition) begin
      fail({"case ", case_name, " cannot serve this run: ", message});
      end_run();
    end
  endtask

  // Register access

  task automatic do_expect_reg(logic [7:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    u_ring.read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    u_ring.read_reg(STATUS, value);
    if (value[2:0] > 3'd4)
      fail($sformatf("STATUS free entries read %0d", value[2:0]));
  endtask

  task automatic do_poll_status(logic [31:0] expected, logic [31:0] mask, int tries, string what);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      read_status(value);
      if ((value & mask) == (expected & mask))
        return;
    end
    fail($sformatf("STATUS still 0x%08h after %0d reads, waiting for %s", value, tries, what));
  endtask

  // Descriptors and register writes

  task automatic send_writes();
    for (int i = 0; i < write_count; i++)
      u_ring.queue_write(writes[i][39:32], writes[i][31:0]);
    u_ring.flush();
  endtask

  // Descriptor before which the commit writes go out. With queue_before_commit
  // descriptor K is already queued, so tile K starts as soon as tile K - 1
  // has taken its last beat.
  function automatic int commit_before();
    return commit_index + int'(queue_before_commit);
  endfunction

  // The writes around the commit go out back to back, once tile K - 1 has
  // taken its first beat.
  task automatic send_commit_writes();
    logic [31:0] value;
    int tile_before;
    tile_before = commit_index - 1;
    stage = {case_name, ": commit"};
    do_poll_status(32'd0, COMMIT_PENDING, 1000, "commit_pending clear");
    if (beat_count(tile_before) > 0) begin
      while (u_pix.next_beat <= first_beat(tile_before))
        @(posedge clk_core);
    end else begin
      do_poll_status(32'd4, 32'h7, 1000, "an empty queue");
    end
    for (int i = 0; i < commit_write_count; i++)
      u_ring.queue_write(commit_writes[i][39:32], commit_writes[i][31:0]);
    u_ring.flush();
    commit_sent = 1;

    // Tile K starts only after tile K - 1 has taken its last beat, so a beat
    // still to come shows that the commit is in time for tile K.
    if (queue_before_commit) begin
      #(COMMIT_LEAD_NS);
      if (u_pix.next_beat >= first_beat(commit_index))
        fail($sformatf("tile %0d had taken its last beat within %0.0f ns of the commit's end",
                       descriptor_tile(tile_before), COMMIT_LEAD_NS));
    end

    read_status(value);
    if (!value[9])
      fail($sformatf("commit_pending clear before descriptor %0d, right after a commit", commit_before()));
    u_ring.wait_edges(4);
    note($sformatf("commit written before descriptor %0d", commit_before()));
    stage = {case_name, ": traffic"};
  endtask

  function automatic bit commit_due(int index);
    return commit_index > 0 && !commit_sent && index % descriptor_count == commit_before();
  endfunction

  // Write descriptors up to, not including, index stop, paced by the free-entry count.
  task automatic do_send_descriptors(int stop);
    logic [31:0] status;
    int room;
    while (next_descriptor < stop) begin
      if (commit_due(next_descriptor))
        send_commit_writes();
      read_status(status);
      room = int'(status[2:0]);
      while (room > 0 && next_descriptor < stop && !commit_due(next_descriptor)) begin
        u_ring.write_descriptor(descriptor(next_descriptor));
        if (next_descriptor < MAX_DESCRIPTORS)
          descriptor_written[next_descriptor] = $realtime;
        next_descriptor++;
        room--;
      end
    end
  endtask

  // Frame control

  task automatic do_restart();
    logic [31:0] value;
    int tries;
    u_ring.write_reg(CONTROL, RESTART);
    tries = 0;
    do begin
      u_ring.read_reg(CORE_STATUS, value);
      tries++;
    end while (value[16] && tries < 20);
    if (value !== 32'h0)
      fail($sformatf("CORE_STATUS after restart is 0x%08h, expected 0 (running, tile 0, flags clear)", value));
  endtask

  // Right after a restart both sources lead with a few beats without tuser,
  // which the engine must discard while it looks for the first beat of tile 0.
  task automatic start_streams(bit restarted = 1);
    u_pix.start(0, restarted ? filler_beats : 0);
    u_hist.start(0, restarted ? filler_beats : 0);
    u_warp.rearm(1);
    u_mhist.rearm(1);
  endtask

  function automatic void set_stalls(int source_gap, int sink_ready, int ring_gap);
    u_pix.gap_percent = source_gap;
    u_hist.gap_percent = source_gap;
    u_warp.ready_percent = sink_ready;
    u_mhist.ready_percent = sink_ready;
    u_ring.gap_percent = ring_gap;
  endfunction

  function automatic realtime case_time_ns();
    return 20.0 * real'(repeats) * real'(counts[1] + counts[2] + 2 * counts[3]) * core_period_ns + 100_000.0;
  endfunction

  // Registers, the first descriptors and restart, from the halted state
  task automatic do_begin_case(int first_descriptors);
    int stop;
    stage = {case_name, ": start"};
    extend_watchdog(case_time_ns());
    send_writes();
    stop = first_descriptors < descriptor_total() ? first_descriptors : descriptor_total();
    if (commit_index > 0 && stop > commit_before())
      stop = commit_before();
    do_send_descriptors(stop);
    do_restart();
    stage = {case_name, ": traffic"};
    start_streams();
  endtask

  task automatic wait_streams_done();
    while (!(u_warp.complete() && u_mhist.complete() && u_pix.done() && u_hist.done()))
      @(posedge clk_core);
    repeat (300) @(posedge clk_core);
  endtask

  task automatic check_final_status(int frames);
    longint drops;
    stage = {case_name, ": final status"};
    drops = longint'(counts[8]) * frames * repeats;
    do_expect_reg(CORE_STATUS, counts[7], '1);
    do_expect_reg(SPLAT_DROPS, (drops > 64'hFFFF) ? 32'hFFFF : 32'(drops), '1);
  endtask

  task automatic do_finish_case(int frames);
    do_send_descriptors(descriptor_total());
    stage = {case_name, ": drain"};
    wait_streams_done();
    if (u_warp.mismatches != 0 || u_mhist.mismatches != 0)
      note($sformatf("%0d m_warp and %0d m_hist beats differ, the first at beats %0d and %0d",
                     u_warp.mismatches, u_mhist.mismatches, u_warp.first_mismatch, u_mhist.first_mismatch));
    check_final_status(frames);
  endtask

  // The simulator copies a task into every call site, and nested calls
  // multiply the copies until the build takes minutes. The long tasks
  // therefore run in one process of their own, and a call only hands over
  // its arguments.

  typedef enum {LOAD_CASE, EXPECT_REG, POLL_STATUS, SEND_DESCRIPTORS, RESTART_ENGINE, BEGIN_CASE, FINISH_CASE} job_t;

  job_t        job = LOAD_CASE;
  int unsigned jobs_given = 0;
  int unsigned jobs_done = 0;
  string       job_text = "";
  int          job_count = 0;
  logic [7:0]  job_address = 0;
  logic [31:0] job_expected = 0;
  logic [31:0] job_mask = 0;

  initial begin : worker
    forever begin
      wait (jobs_done != jobs_given);
      case (job)
        LOAD_CASE:        do_load_case(job_text);
        EXPECT_REG:       do_expect_reg(job_address, job_expected, job_mask);
        POLL_STATUS:      do_poll_status(job_expected, job_mask, job_count, job_text);
        SEND_DESCRIPTORS: do_send_descriptors(job_count);
        RESTART_ENGINE:   do_restart();
        BEGIN_CASE:       do_begin_case(job_count);
        FINISH_CASE:      do_finish_case(job_count);
      endcase
      jobs_done++;
    end
  end

  task automatic hand_over(job_t kind);
    job = kind;
    jobs_given++;
    wait (jobs_done == jobs_given);
  endtask

  task automatic load_case(string name);
    job_text = name;
    hand_over(LOAD_CASE);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    job_address = address;
    job_expected = expected;
    job_mask = mask;
    hand_over(EXPECT_REG);
  endtask

  task automatic poll_status(logic [31:0] expected, logic [31:0] mask, int tries, string what);
    job_expected = expected;
    job_mask = mask;
    job_count = tries;
    job_text = what;
    hand_over(POLL_STATUS);
  endtask

  task automatic send_descriptors(int stop);
    job_count = stop;
    hand_over(SEND_DESCRIPTORS);
  endtask

  task automatic restart_engine();
    hand_over(RESTART_ENGINE);
  endtask

  task automatic begin_case(int first_descriptors = 4);
    job_count = first_descriptors;
    hand_over(BEGIN_CASE);
  endtask

  task automatic finish_case(int frames = 1);
    job_count = frames;
    hand_over(FINISH_CASE);
  endtask

  task automatic expect_reset_registers();
    expect_reg(TOLERANCE, TOLERANCE_RESET);
    expect_reg(WEIGHT + 8'd1, 32'(WEIGHT_RESET[1]));
    expect_reg(WEIGHT + 8'd15, 32'(WEIGHT_RESET[15]));
  endtask

  // Reset pulses, each taken just after an edge of its own clock
  task automatic pulse_resets(bit core, bit ring, int core_cycles, int ring_cycles);
    #0.05;
    if (core)
      rst_core_n = 0;
    if (ring)
      rst_ring_n = 0;
    fork
      if (core) begin
        repeat (core_cycles) @(posedge clk_core);
        #0.05;
        rst_core_n = 1;
      end
      if (ring) begin
        repeat (ring_cycles) @(posedge clk_ring);
        #0.05;
        rst_ring_n = 1;
      end
    join
  endtask

  task automatic power_up();
    stage = "power-up";
    rst_core_n = 0;
    rst_ring_n = 0;
    repeat (6) @(posedge clk_ring);
    #0.05;
    rst_core_n = 1;
    rst_ring_n = 1;
    checks_on = 1;
    u_ring.checks_on = 1;
    u_ring.wait_edges(26);
  endtask

  // Runs

  task automatic run_plain(string name);
    load_case(name);
    begin_case();
    finish_case();
  endtask

  // Pixels per clock from the first s_pix beat taken to the last m_warp beat
  task automatic check_rate(string figure);
    realtime span;
    real cycles;
    real rate;
    span = u_warp.last_time - u_pix.first_accept_time;
    cycles = span / core_period_ns + 1.0;
    rate = real'(counts[6]) * 1024.0 / cycles;
    note($sformatf("%0d tiles in %0.0f cycles from the first s_pix beat to the last m_warp beat",
                   counts[6], cycles));
    $display("FIGURE %s %0.4f", figure, rate);
    if (rate < SUSTAINED_TARGET)
      fail($sformatf("%s %0.4f is below the target of %0.1f", figure, rate, SUSTAINED_TARGET));
  endtask

  task automatic run_workload();
    run_plain("workload");
    check_rate("sustained_pixels_per_clock");
  endtask

  // Least time from a descriptor's last byte to its tile's first s_pix beat
  realtime least_lead = 0;

  task automatic watch_descriptor_lead();
    realtime lead;
    least_lead = 1.0e9;
    for (int k = 0; k < descriptor_count; k++) begin
      while (u_pix.accepted <= 32'(first_beat(k)))
        @(posedge clk_core);
      lead = $realtime - descriptor_written[k];
      if (lead < least_lead)
        least_lead = lead;
    end
  endtask

  task automatic play_sideways();
    load_case("sideways");
    fork
      watch_descriptor_lead();
    join_none
    begin_case();
    finish_case();
    note($sformatf("every descriptor written %0.1f ns or more before its tile's first s_pix beat", least_lead));
    if (least_lead < DESCRIPTOR_LEAD_NS)
      fail($sformatf("a descriptor came only %0.1f ns before its tile, under %0.1f ns", least_lead,
                     DESCRIPTOR_LEAD_NS));
    check_rate("sideways_pixels_per_clock");
  endtask

  // Edge commits nothing, so sideways runs on the reset set after it, and its
  // rate counts only its own beats.
  task automatic run_edge_sideways();
    run_plain("edge");
    reset_before("sideways");
    play_sideways();
  endtask

  // A core reset between two cases of one run, so that the next case starts
  // from the state its model started from. A core reset keeps the committed
  // set, so a case after one that commits must commit its own while halted.
  task automatic reset_before(string name);
    stage = {"core reset before case ", name};
    #0.05;
    rst_core_n = 0;
    repeat (20) @(posedge clk_core);
    #0.05;
    rst_core_n = 1;
    u_ring.wait_edges(16);
    expect_reg(CORE_STATUS, HALTED);
  endtask

  // Hold s_pix before the last beat of a tile until the pipes have emptied.
  // The splats of that beat are then the only ones of their buffer left, and
  // for their first cycles after the crossbar only its flight flags show them.
  task automatic hold_last_beat(int index, int cycles);
    int last;
    last = first_beat(index) + beat_count(index) - 1;
    wait (u_pix.running && u_pix.next_beat > first_beat(index));
    u_pix.stop_at = last;
    while (u_pix.next_beat < last || s_pix_tvalid)
      @(posedge clk_core);
    repeat (cycles) @(posedge clk_core);
    u_pix.resume();
  endtask

  // The commit case holds descriptor K back until its writes end. The swap
  // case has it queued before the commit, so tile K starts while the last
  // splats of tile K - 1 are still in the bank pipes, and they must still
  // blend with the set that tile K - 1 started with.
  task automatic run_commit();
    run_plain("commit");
    reset_before("commit_swap");
    load_case("commit_swap");
    require(commit_index > 0 && commit_index < 4 && commit_index + 1 < descriptor_count,
            "descriptor K must fit the queue and be followed by another");
    require(beat_count(commit_index - 1) > TILE_BEATS, "tile K - 1 must splat for longer than a resolve takes");
    queue_before_commit = 1;
    fork
      hold_last_beat(commit_index - 1, SWAP_HOLD_CYCLES);
    join_none
    begin_case();
    finish_case();
  endtask

  task automatic run_chain(string first, string second, string third = "");
    string names[3];
    names = '{first, second, third};
    foreach (names[i]) begin
      if (names[i] == "")
        continue;
      if (i > 0)
        reset_before(names[i]);
      run_plain(names[i]);
    end
  endtask

  task automatic ring_directed_checks();
    logic [31:0] value;

    stage = "ring registers";
    expect_reg(ID, ID_VALUE);
    expect_reg(CONTROL, 32'h0);
    expect_reg(STATUS, 32'd4);
    expect_reg(CORE_STATUS, HALTED);
    expect_reg(SPLAT_DROPS, 32'h0);
    expect_reg(TOLERANCE, TOLERANCE_RESET);
    for (int i = 0; i < 16; i++)
      expect_reg(WEIGHT + 8'(i), 32'(WEIGHT_RESET[i]));

    // unlisted addresses and unlisted bits
    u_ring.write_reg(8'h03, 32'hFFFF_FFFF);
    u_ring.write_reg(8'h20, 32'hFFFF_FFFF);
    expect_reg(8'h03, 32'h0);
    expect_reg(8'h20, 32'h0);
    expect_reg(8'hFF, 32'h0);
    u_ring.write_reg(TOLERANCE, 32'hFFFF_FFFF);
    expect_reg(TOLERANCE, 32'h00FF_FFFF);
    u_ring.write_reg(WEIGHT + 8'd3, 32'h0000_01A5);
    expect_reg(WEIGHT + 8'd3, 32'h0000_00A5);
    u_ring.write_reg(TOLERANCE, TOLERANCE_RESET);
    u_ring.write_reg(WEIGHT + 8'd3, 32'(WEIGHT_RESET[3]));

    // packets for nodes further on are forwarded and do not act here
    stage = "ring forwarding";
    u_ring.queue_write(TOLERANCE, 32'h0000_0777, 6'd3);
    u_ring.queue_write(CONTROL, RESTART, 6'd1);
    u_ring.post({2'd1, 6'd1}, {120'h0, ID}, 1);
    u_ring.queue_descriptor(descriptors[0], 6'd5);
    u_ring.post(8'h80, 128'h4433_2211, 4);
    u_ring.flush();
    u_ring.wait_edges(4);
    expect_reg(TOLERANCE, TOLERANCE_RESET);
    expect_reg(STATUS, 32'd4);
    expect_reg(CORE_STATUS, HALTED);

    // idle cycles inside packets
    stage = "ring gaps";
    u_ring.gap_percent = 60;
    u_ring.write_reg(TOLERANCE, 32'h0012_3456);
    expect_reg(TOLERANCE, 32'h0012_3456);
    u_ring.queue_write(TOLERANCE, 32'h0000_0999, 6'd2);
    u_ring.flush();
    expect_reg(TOLERANCE, 32'h0012_3456);
    u_ring.gap_percent = 0;

    // Bytes that arrive while a response is sent are parsed, but not forwarded.
    stage = "ring read during response";
    u_ring.start_read(ID);
    wait (u_ring.response_position >= 0);
    u_ring.post({2'd1, 6'd1}, {120'h0, TOLERANCE}, 1);
    u_ring.queue_write(TOLERANCE, 32'h00AB_CDEF);
    u_ring.finish_read(value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read back as 0x%08h while a packet arrived during the response", value));
    u_ring.flush();
    u_ring.wait_edges(4);
    expect_reg(TOLERANCE, 32'h00AB_CDEF);
    u_ring.write_reg(TOLERANCE, TOLERANCE_RESET);
    expect_reg(TOLERANCE, TOLERANCE_RESET);
  endtask

  task automatic run_queue();
    load_case("queue");
    require(descriptor_count >= 5 && commit_index == 0, "five descriptors and no commit are needed");
    extend_watchdog(case_time_ns());
    ring_directed_checks();

    // The halted engine takes no descriptor, so the fifth one finds the queue full.
    stage = "queue: overflow";
    send_writes();
    for (int i = 0; i < 4; i++)
      u_ring.write_descriptor(descriptors[i]);
    next_descriptor = 4;
    expect_reg(STATUS, 32'd0);
    u_ring.write_descriptor(descriptors[4]);
    expect_reg(STATUS, OVERFLOW | 32'd0);
    u_ring.write_reg(STATUS, 32'hFFFF_FEFF);
    expect_reg(STATUS, OVERFLOW | 32'd0);
    u_ring.write_reg(STATUS, OVERFLOW);
    expect_reg(STATUS, 32'd0);

    restart_engine();
    stage = "queue: traffic";
    start_streams();
    finish_case();
  endtask

  task automatic run_stalls();
    int source_gap;
    int sink_ready;
    source_gap = 15 + (seed * 7) % 30;
    sink_ready = 35 + (seed * 13) % 40;
    note($sformatf("sources idle %0d%% of cycles, sinks ready %0d%%, ring idle 25%%", source_gap, sink_ready));
    set_stalls(source_gap, sink_ready, 25);
    run_plain("stalls");
  endtask

  // Play the reset case twice and pause s_pix before beat 200 of descriptor
  // tile, with descriptors tile + 1 and tile + 2 the only ones queued.
  task automatic stop_at_beat_200(int tile);
    load_case("reset");
    play_twice();
    require(descriptor_total() >= tile + 3, "the reset needs two descriptors after the interrupted tile");
    require(beat_count(tile) > 200, "the interrupted tile needs more than 200 beats");
    require(write_count == 0 && commit_index == 0, "registers must stay at reset values around a reset");
    begin_case(tile + 3);
    u_pix.stop_at = first_beat(tile) + 200;
    while (u_pix.next_beat < first_beat(tile) + 200 || s_pix_tvalid)
      @(posedge clk_core);
    poll_status(32'd2, 32'h7, 1000, "two queued descriptors");
  endtask

  task automatic run_reset_core();
    int tile;
    int hist_stop;
    logic [31:0] value;
    if (!$value$plusargs("reset_tile=%d", tile))
      tile = 0;
    stop_at_beat_200(tile);

    stage = "reset_core: reset";
    note($sformatf("rst_core_n falls at beat 200 of tile %0d, after %0d m_warp and %0d m_hist beats",
                   descriptor_tile(tile), u_warp.received, u_mhist.received));
    u_pix.resume();
    @(posedge clk_core);
    #0.05;
    rst_core_n = 0;
    repeat (20) @(posedge clk_core);
    u_ring.read_reg(CORE_STATUS, value);
    if (value !== 32'hFFFF_FFFF)
      fail($sformatf("CORE_STATUS read with the core in reset gave 0x%08h, expected 0xFFFFFFFF", value));
    u_ring.read_reg(SPLAT_DROPS, value);
    if (value !== 32'hFFFF_FFFF)
      fail($sformatf("SPLAT_DROPS read with the core in reset gave 0x%08h, expected 0xFFFFFFFF", value));
    repeat (10) @(posedge clk_core);
    u_warp.rearm(0);
    u_mhist.rearm(0);
    watch_first_access = 1;
    first_access_seen = 0;
    #0.05;
    rst_core_n = 1;

    // The sources hold their beats through the reset and drain their tiles
    // into the halted engine, which takes the first beat as tready rises.
    stage = "reset_core: halted";
    u_pix.stop_at = first_beat(tile + 1);
    hist_stop = (u_hist.next_beat / TILE_BEATS + 1) * TILE_BEATS;
    u_hist.stop_at = hist_stop;
    while (!first_access_seen)
      @(posedge clk_core);
    if (!first_access_taken)
      fail("s_pix held no beat when tready rose after the reset");
    else
      note($sformatf("s_pix beat taken in the first cycle of tready, %0d cycles after rst_core_n rose",
                     first_access_cycle));
    while (!(u_pix.next_beat >= first_beat(tile + 1) && u_hist.next_beat >= hist_stop && !s_pix_tvalid && !s_hist_tvalid))
      @(posedge clk_core);
    expect_reg(CORE_STATUS, HALTED);
    expect_reg(SPLAT_DROPS, 32'h0);
    expect_reg(STATUS, 32'd4);
    repeat (200) @(posedge clk_core);

    run_plain("reset");
    double_reset_sweep();
  endtask

  // A second core reset while the first one may still flush the crossings, with
  // a descriptor whose last byte arrives around the second. The descriptor
  // must be gone after both resets whenever that byte comes before the second
  // reset has run for 16 cycles, since the core's end of the queue is held in
  // reset for at least that long.
  task automatic double_reset_sweep();
    realtime last_byte_time;
    realtime rise_time;
    int checked;
    checked = 0;
    for (int lead = 6; lead <= 8; lead++) begin
      for (int spacing = 40; spacing <= 100; spacing += 2) begin
        stage = $sformatf("reset_core: second reset %0d cycles after the first, which fell %0d ring cycles after a header",
                          spacing, lead);
        extend_watchdog(50_000);
        fork
          u_ring.write_descriptor(descriptors[0]);
          begin
            @(posedge clk_ring iff ring_in_valid);
            repeat (lead) @(posedge clk_ring);
            pulse_resets(1, 0, 4, 0);
            repeat (spacing) @(posedge clk_core);
            pulse_resets(1, 0, 4, 0);
            rise_time = $realtime;
          end
          begin
            @(u_ring.packet_end_event);
            last_byte_time = $realtime;
          end
        join
        u_ring.wait_edges(30);
        expect_reg(CORE_STATUS, HALTED);
        if (last_byte_time <= rise_time + 16.0 * core_period_ns) begin
          expect_reg(STATUS, 32'd4);
          checked++;
        end else begin
          pulse_resets(1, 0, 20, 0);
          u_ring.wait_edges(30);
        end
      end
    end
    note($sformatf("%0d double resets with the descriptor due before the end of the second", checked));
  endtask

  task automatic run_reset_ring();
    int tile;
    logic [31:0] value;
    int expected_tile;
    if (!$value$plusargs("reset_tile=%d", tile))
      tile = 0;
    stop_at_beat_200(tile);

    stage = "reset_ring: reset";
    u_pix.resume();
    @(posedge clk_ring);
    pulse_resets(0, 1, 0, 6);

    // the first packet's header arrives on the 24th edge after the rise
    stage = "reset_ring: first packet";
    u_ring.wait_edges(23);
    u_ring.read_reg(CORE_STATUS, value);
    expected_tile = descriptor_tile(tile + 1);
    if (value[16:0] !== 17'(expected_tile))
      fail($sformatf("CORE_STATUS after the ring reset is 0x%08h, expected running with tile %0d next",
                     value, expected_tile));
    expect_reg(STATUS, COMMIT_PENDING | 32'd4);
    expect_reset_registers();

    next_descriptor = tile + 1;
    while (next_descriptor < descriptor_total() && descriptor_tile(next_descriptor) != int'(value[12:0]))
      next_descriptor++;
    require(next_descriptor < descriptor_total(), "no descriptor has the expected tile number");
    stage = "reset_ring: descriptors again";
    finish_case();
  endtask

  // Reset sweep. Each entry is a reset kind (core, ring or both), the packet
  // whose last byte starts the count (the commit, or the descriptor of the
  // last tile that follows it) and the count of cycles of the reset's own
  // clock, clk_ring where both are reset.
  typedef struct packed {
    logic [1:0] kind;
    logic       after_descriptor;
    logic [7:0] offset;
  } sweep_t;

  localparam logic [1:0] CORE = 2'd0;
  localparam logic [1:0] RING = 2'd1;
  localparam logic [1:0] BOTH = 2'd2;

  sweep_t sweep[$];

  function automatic void build_sweep(int step);
    for (int i = 0; i < 8; i++)
      sweep.push_back('{CORE, 1'b0, 8'(i)});
    for (int i = 0; i <= 40; i += step)
      sweep.push_back('{CORE, 1'b1, 8'(i)});
    for (int i = 0; i < 4; i++)
      sweep.push_back('{RING, 1'b0, 8'(i)});
    for (int i = 0; i < 6; i++)
      sweep.push_back('{RING, 1'b1, 8'(i)});
    for (int i = 0; i < 2; i++)
      sweep.push_back('{BOTH, 1'b0, 8'(i)});
    for (int i = 0; i < 6; i++)
      sweep.push_back('{BOTH, 1'b1, 8'(i)});
  endfunction

  task automatic run_reset_min();
    bit halted;
    int frames;
    int step;
    int last;
    logic [31:0] value;
    int anchor_packet;
    string kind_name;
    string anchor_name;

    load_case("reset");
    require(descriptor_count == 2 && beat_count(0) > 0 && int'(counts[2]) == 2 * TILE_BEATS,
            "one frame of two tiles is needed");
    require(write_count == 0 && commit_index == 0, "registers must stay at reset values around a reset");
    if (!$value$plusargs("sweep_step=%d", step) || step < 1)
      step = 1;
    build_sweep(step);
    last = descriptor_tile(1);
    halted = 1;
    frames = 0;

    foreach (sweep[i]) begin
      kind_name = "both resets";
      if (sweep[i].kind == CORE)
        kind_name = "core reset";
      else if (sweep[i].kind == RING)
        kind_name = "ring reset";
      anchor_name = "commit";
      if (sweep[i].after_descriptor)
        anchor_name = "descriptor";
      stage = $sformatf("reset_min %0d/%0d: %s %0d cycles after the %s", i + 1, sweep.size(), kind_name,
                        sweep[i].offset, anchor_name);
      extend_watchdog(case_time_ns() * 3.0);

      // random traffic up to the end of tile 0
      set_stalls(30, 50, 0);
      u_ring.write_descriptor(descriptors[0]);
      next_descriptor = 1;
      if (halted) begin
        restart_engine();
        frames = 0;
        start_streams(1);
        halted = 0;
      end else begin
        start_streams(0);
      end
      u_pix.stop_at = first_beat(1);
      while (u_pix.next_beat < first_beat(1) || u_hist.next_beat < 2 * TILE_BEATS || s_pix_tvalid || s_hist_tvalid)
        @(posedge clk_core);

      // every port stalled, then a commit and the last descriptor around the reset
      u_warp.stalled = 1;
      u_mhist.stalled = 1;
      repeat (50) @(posedge clk_core);
      anchor_packet = u_ring.queued_packets + (sweep[i].after_descriptor ? 2 : 1);
      fork
        begin
          u_ring.write_reg(CONTROL, COMMIT);
          if (sweep[i].after_descriptor) begin
            u_ring.wait_edges(10);
            u_ring.write_descriptor(descriptors[1]);
            next_descriptor = 2;
          end
        end
        begin
          while (u_ring.sent_packets < anchor_packet)
            @(u_ring.packet_end_event);
          if (sweep[i].kind == CORE)
            repeat (int'(sweep[i].offset)) @(posedge clk_core);
          else
            repeat (int'(sweep[i].offset)) @(posedge clk_ring);
          pulse_resets(sweep[i].kind != RING, sweep[i].kind != CORE, 4, 4);
        end
      join
      u_ring.wait_edges(26);

      if (sweep[i].kind != RING) begin
        expect_reg(CORE_STATUS, HALTED);
        expect_reg(SPLAT_DROPS, 32'h0);
        expect_reg(STATUS, 32'd4);
        if (sweep[i].kind == BOTH)
          expect_reset_registers();
        u_warp.rearm(0);
        u_mhist.rearm(0);
        u_warp.stalled = 0;
        u_mhist.stalled = 0;
        repeat (100) @(posedge clk_core);

        // a fresh frame from the halted state
        stage = $sformatf("reset_min %0d/%0d: fresh frame", i + 1, sweep.size());
        u_ring.write_descriptor(descriptors[0]);
        next_descriptor = 1;
        restart_engine();
        start_streams();
        finish_case();
        frames = 1;
      end else begin
        // The last tile's descriptor was taken before the reset or must be written again.
        expect_reg(STATUS, COMMIT_PENDING | 32'd4);
        expect_reset_registers();
        u_ring.read_reg(CORE_STATUS, value);
        if (value[16] || !(value[12:0] == 13'(last) || value[12:0] == 13'(last + 1) || value[12:0] == 13'd0))
          fail($sformatf("CORE_STATUS after a ring reset is 0x%08h, expected running with tile %0d, %0d or 0 next",
                         value, last, last + 1));
        if (value[12:0] != 13'(last))
          next_descriptor = 2;

        stage = $sformatf("reset_min %0d/%0d: frame resumed", i + 1, sweep.size());
        u_warp.stalled = 0;
        u_mhist.stalled = 0;
        u_pix.resume();
        frames++;
        finish_case(frames);
      end
    end
  endtask

  // Main

  initial begin : main
    string test_name;
    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    filler_beats = 1 + seed % 3;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("cases=%s", case_root));
    ring_phase_ns = 0.13 + ((seed * 2.671) - 9.0 * $floor(seed * 2.671 / 9.0));
    u_ring.seed(32'(seed));
    u_pix.seed(32'(seed) * 3);
    u_hist.seed(32'(seed) * 5);
    u_warp.seed(32'(seed) * 7);
    u_mhist.seed(32'(seed) * 11);
    $display("timewarp_tb: test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns at phase %0.3f ns",
             test_name, seed, core_period_ns, ring_period_ns, ring_phase_ns);

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
    join_none

    power_up();
    case (test_name)
      "workload":      run_workload();
      "overlap":       run_chain("overlap", "blend");
      "occlusion":     run_chain("occlusion", "stale");
      "edge_sideways": run_edge_sideways();
      "frames":        run_chain("frames", "framing", "fields");
      "queue":         run_queue();
      "stalls":        run_stalls();
      "commit":        run_commit();
      "reset_core":    run_reset_core();
      "reset_ring":    run_reset_ring();
      "reset_min":     run_reset_min();
      default:         fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
