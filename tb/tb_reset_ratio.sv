// Reset handshake of the two reset controllers over the clock ratio range

module tb_reset_ratio;

  localparam int CORE = 0;
  localparam int RING = 1;

  // Settings
  real core_period = 1.0;
  real ring_period = 9.97;
  real crossing_delay = 1.0;
  int  pulse_cycles = 4;
  int  sync_extra = 0;
  int  phases = 16;

  real core_to_ring_delay;
  real ring_to_core_delay;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  real  core_edge_time = 0.0;
  real  ring_edge_time = 0.0;

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("crossing_delay_ns=%f", crossing_delay));
    void'($value$plusargs("pulse_cycles=%d", pulse_cycles));
    void'($value$plusargs("sync_extra=%d", sync_extra));
    void'($value$plusargs("phases=%d", phases));

    // With +sync_extra=1 each wire also waits one period of the capturing
    // clock. Every synchronizer then shows a new level at its slowest, as
    // after a first stage that settled on the old level.
    core_to_ring_delay = crossing_delay + (sync_extra != 0 ? ring_period : 0.0);
    ring_to_core_delay = crossing_delay + (sync_extra != 0 ? core_period : 0.0);
  end

  initial forever #(core_period / 2.0) clk_core = !clk_core;

  // The ring's first edge is placed off the core grid, so that with periods
  // given to 10 ps no ring edge or crossing arrival meets a core edge.
  initial begin
    #0.137;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_ring) ring_edge_time = $realtime;

  // Controllers, wired as in the top
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic core_reset;
  logic core_flush;
  logic core_flush_request;
  logic core_flush_acknowledge;
  logic ring_reset;
  logic ring_flush;
  logic ring_flush_request;
  logic ring_flush_acknowledge;
  logic core_request_at_ring = 1'b0;
  logic core_acknowledge_at_ring = 1'b0;
  logic ring_request_at_core = 1'b0;
  logic ring_acknowledge_at_core = 1'b0;

  reset_ctrl #(
    .ANSWER_CYCLES (56)
  ) u_rst_core (
    .clk                    (clk_core),
    .rst_n                  (rst_core_n),
    .domain_reset           (core_reset),
    .crossing_reset         (core_flush),
    .flush_request          (core_flush_request),
    .peer_flush_acknowledge (ring_acknowledge_at_core),
    .peer_flush_request     (ring_request_at_core),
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
    .peer_flush_acknowledge (core_acknowledge_at_ring),
    .peer_flush_request     (core_request_at_ring),
    .flush_acknowledge      (ring_flush_acknowledge)
  );

  // Crossing delays
  // Each change is scheduled in its own process because Verilator keeps
  // only the last of several pending intra-assignment delays, which would
  // swallow a request pulse shorter than the delay.
  initial forever begin
    @(core_flush_request);
    fork
      begin
        automatic logic level = core_flush_request;
        #(core_to_ring_delay);
        core_request_at_ring = level;
      end
    join_none
  end

  initial forever begin
    @(core_flush_acknowledge);
    fork
      begin
        automatic logic level = core_flush_acknowledge;
        #(core_to_ring_delay);
        core_acknowledge_at_ring = level;
      end
    join_none
  end

  initial forever begin
    @(ring_flush_request);
    fork
      begin
        automatic logic level = ring_flush_request;
        #(ring_to_core_delay);
        ring_request_at_core = level;
      end
    join_none
  end

  initial forever begin
    @(ring_flush_acknowledge);
    fork
      begin
        automatic logic level = ring_flush_acknowledge;
        #(ring_to_core_delay);
        ring_acknowledge_at_core = level;
      end
    join_none
  end

  // Sweep state
  int    errors = 0;
  int    sweep_side = CORE;
  bit    sweeping = 1'b0;
  string stage = "power-up";
  int    sweep_offset = 0;
  int    sweep_phase = 0;
  string side_name[2] = '{"core", "ring"};

  int  trials[2] = '{0, 0};
  int  takes[2] = '{0, 0};
  int  leftovers[2] = '{0, 0};
  int  late_releases[2] = '{0, 0};
  int  unaligned[2] = '{0, 0};
  real longest_flush[2] = '{0.0, 0.0};
  real flush_bound[2] = '{0.0, 0.0};
  real take_time[2] = '{0.0, 0.0};
  real reset_fall[2] = '{0.0, 0.0};

  function automatic void error(int side, string message);
    errors++;
    if (errors > 20)
      return;
    if (sweeping)
      $display("ERROR: %0.3f ns %s side, offset %0d cycles, phase %0d of %0d: %s",
               $realtime, side_name[side], sweep_offset, sweep_phase, phases, message);
    else
      $display("ERROR: %0.3f ns %s side, %s: %s", $realtime, side_name[side], stage, message);
    if (errors == 20)
      $display("further errors are counted but not printed");
  endfunction

  // Acknowledge check
  // A controller may take the acknowledge only while the other side holds
  // its crossing ends. One taken while they are live is left over from the
  // previous flush.
  always @(posedge u_rst_core.own_hold) begin
    take_time[CORE] = $realtime;
    if (sweeping && sweep_side == CORE)
      takes[CORE]++;
    if (!ring_flush)
      error(CORE, "core took the acknowledge while ring crossing_reset is low");
  end

  always @(posedge u_rst_ring.own_hold) begin
    take_time[RING] = $realtime;
    if (sweeping && sweep_side == RING)
      takes[RING]++;
    if (!core_flush)
      error(RING, "ring took the acknowledge while core crossing_reset is low");
  end

  // Leftover acknowledges
  // A request that rises while an acknowledge is still high anywhere on its
  // way back (at the source, on the wire or in the synchronizer) is the case
  // that the answer wait guards against.
  always @(posedge core_flush_request)
    if (sweeping && sweep_side == CORE
        && (ring_flush_acknowledge || ring_acknowledge_at_core
            || u_rst_core.u_acknowledge_sync.stage1 || u_rst_core.acknowledge_seen))
      leftovers[CORE]++;

  always @(posedge ring_flush_request)
    if (sweeping && sweep_side == RING
        && (core_flush_acknowledge || core_acknowledge_at_ring
            || u_rst_ring.u_acknowledge_sync.stage1 || u_rst_ring.acknowledge_seen))
      leftovers[RING]++;

  // Late releases
  // These count the other side letting go of its ends after the new request
  // has already risen. A leftover acknowledge can only be taken after one,
  // and on the ring side that needs a ring clock faster than the core's.
  always @(negedge ring_flush)
    if (sweeping && sweep_side == CORE && core_flush_request)
      late_releases[CORE]++;

  always @(negedge core_flush)
    if (sweeping && sweep_side == RING && ring_flush_request)
      late_releases[RING]++;

  always @(negedge core_reset) reset_fall[CORE] = $realtime;
  always @(negedge ring_reset) reset_fall[RING] = $realtime;

  // Side helpers
  function automatic real period_of(int side);
    return side == CORE ? core_period : ring_period;
  endfunction

  task automatic edges(int side, int count);
    repeat (count) begin
      if (side == CORE)
        @(posedge clk_core);
      else
        @(posedge clk_ring);
    end
  endtask

  task automatic middle(int side);
    if (side == CORE)
      @(negedge clk_core);
    else
      @(negedge clk_ring);
  endtask

  function automatic logic reset_of(int side);
    return side == CORE ? core_reset : ring_reset;
  endfunction

  function automatic void drive_pin(int side, logic level);
    if (side == CORE)
      rst_core_n = level;
    else
      rst_ring_n = level;
  endfunction

  function automatic logic quiet();
    return !core_reset && !ring_reset && !core_flush && !ring_flush
        && !core_flush_request && !ring_flush_request
        && !core_flush_acknowledge && !ring_flush_acknowledge
        && !core_request_at_ring && !core_acknowledge_at_ring
        && !ring_request_at_core && !ring_acknowledge_at_core;
  endfunction

  task automatic settle(int side);
    while (!quiet())
      middle(side);
  endtask

  // Flush bound
  // From the pin's rise: the pin synchronizer, the longer of the answer wait
  // and a full answer to the request, own_hold, crossing_reset and the
  // request's fall, the other side dropping its acknowledge and our
  // synchronizer seeing that, then flush_releasing and domain_reset. The
  // stretch runs alongside. Synchronizers are taken at 3 cycles.
  function automatic real bound_of(int side);
    real own = period_of(side);
    real other = period_of(1 - side);
    int  answer = side == CORE ? 56 : 4;
    int  hold = answer > 16 ? answer : 16;
    real wait_end = 3.0 * own + answer * own;
    real answered = 2.0 * crossing_delay + 5.0 * other + 3.0 * own;
    real handshake = (wait_end > answered ? wait_end : answered) + 3.0 * own
                   + 2.0 * crossing_delay + 4.0 * other + 5.0 * own;
    real stretch = (3.0 + hold + 1.0) * own;
    return handshake > stretch ? handshake : stretch;
  endfunction

  // Hang watchdog
  real deadline = 0.0;
  bit  armed = 1'b0;

  always @(negedge clk_core) begin
    if (armed && $realtime > deadline) begin
      error(sweep_side, "handshake hung");
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic arm(real length);
    deadline = $realtime + length;
    armed = 1'b1;
  endtask

  // Phase alignment
  // Wait for an edge of the reset's clock at which the other clock's last
  // edge lies in the given bin of its period. A ratio that repeats after a
  // few cycles may never reach the bin, which is counted and let pass.
  task automatic align(int side, int phase);
    real other = period_of(1 - side);
    for (int tries = 0; tries < 4096; tries++) begin
      real since;
      edges(side, 1);
      since = $realtime - (side == CORE ? ring_edge_time : core_edge_time);
      if (int'($floor(since / other * phases)) == phase)
        return;
    end
    unaligned[side]++;
  endtask

  // One trial: a flush, then a second pin reset offset cycles after the
  // edge on which the first flush's request falls (two after own_hold).
  // Pins change a quarter cycle after a falling edge of their clock.
  task automatic trial(int side, int offset, int phase);
    real own = period_of(side);
    real rise;
    real length;
    int  taken;

    sweep_offset = offset;
    sweep_phase = phase;
    arm(4.0 * flush_bound[side]);
    settle(side);
    armed = 1'b0;
    edges(side, 4);
    align(side, phase);
    arm(4.0 * flush_bound[side]);

    // First flush
    taken = takes[side];
    middle(side);
    #(0.25 * own);
    drive_pin(side, 1'b0);
    #(pulse_cycles * own);
    drive_pin(side, 1'b1);
    while (takes[side] == taken)
      middle(side);

    // Second reset
    #(take_time[side] + (offset + 2.75) * own - $realtime);
    drive_pin(side, 1'b0);
    #(pulse_cycles * own);
    drive_pin(side, 1'b1);
    rise = $realtime;

    edges(side, 3);
    while (reset_of(side))
      middle(side);
    length = reset_fall[side] - rise;
    if (length > longest_flush[side])
      longest_flush[side] = length;
    if (length > flush_bound[side])
      error(side, $sformatf("flush ended %0.3f ns after the pin rose, bound %0.3f ns", length, flush_bound[side]));

    settle(side);
    armed = 1'b0;
    trials[side]++;
  endtask

  // Sweep of one side
  // Offsets run from a second reset seen on the edge after the request
  // falls to a few cycles past the longest release, in cycles of the
  // reset's own clock, which is the resolution of its pin synchronizer.
  task automatic sweep(int side);
    real own = period_of(side);
    real other = period_of(1 - side);
    int  last = int'($ceil((2.0 * crossing_delay + 4.0 * other + 5.0 * own) / own)) + 4;

    sweep_side = side;
    flush_bound[side] = bound_of(side);
    sweeping = 1'b1;
    for (int offset = -2; offset <= last; offset++)
      for (int phase = 0; phase < phases; phase++)
        trial(side, offset, phase);
    sweeping = 1'b0;
    stage = "summary";

    $display("%s side: %0d trials, offsets -2 to %0d cycles, %0d phases, %0d acknowledges taken, %0d requests with an acknowledge left over, %0d late releases, longest flush %0.3f ns (bound %0.3f ns)",
             side_name[side], trials[side], last, phases, takes[side], leftovers[side],
             late_releases[side], longest_flush[side], flush_bound[side]);
    if (unaligned[side] != 0)
      $display("%s side: %0d trials started outside their phase bin", side_name[side], unaligned[side]);
    if (takes[side] < 2 * trials[side])
      error(side, $sformatf("%0d acknowledges taken in %0d trials", takes[side], trials[side]));
    if (leftovers[side] == 0)
      error(side, "no request rose while an acknowledge was left over");
  endtask

  // Run
  initial begin
    #0.01;
    $display("clk_core %0.3f ns, clk_ring %0.3f ns, crossing delay %0.3f ns to the ring and %0.3f ns to the core, pin pulses of %0d cycles",
             core_period, ring_period, core_to_ring_delay, ring_to_core_delay, pulse_cycles);

    // Power-up
    arm(20.0 * (bound_of(CORE) + bound_of(RING)));
    repeat (6) @(posedge clk_ring);
    #(0.25 * ring_period);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    settle(RING);
    armed = 1'b0;

    sweep(CORE);
    sweep(RING);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
