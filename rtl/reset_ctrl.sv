// Reset sequencer of one clock domain. The pin is synchronized and stretched
// to at least STRETCH_CYCLES of the domain's clock after it rises, and the
// domain stays in reset until the other domain has flushed its end of every
// crossing and acknowledged (a four-phase handshake on flush_request). The same
// instance answers the other domain's request by holding this domain's
// crossing ends in reset and acknowledging once they are flushed.

module reset_ctrl #(
  parameter int STRETCH_CYCLES = 16,
  // worst-case time from our request to the acknowledge at the output of
  // our synchronizer, in cycles of our clock
  parameter int ANSWER_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,

  output logic domain_reset,
  output logic crossing_reset,

  // handshake with the other domain's reset_ctrl
  output logic flush_request,
  input  logic peer_flush_acknowledge,
  input  logic peer_flush_request,
  output logic flush_acknowledge
);

  localparam int HOLD_CYCLES = (STRETCH_CYCLES > ANSWER_CYCLES) ? STRETCH_CYCLES : ANSWER_CYCLES;
  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  // Pin synchronizer
  logic pin_high;
  logic pin_reset;

  sync_cell u_pin_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (pin_high)
  );

  assign pin_reset = !pin_high;

  // Stretcher
  // One count serves both the stretch and the acknowledge guard below.
  logic [COUNT_WIDTH-1:0] hold_count;
  logic                   stretch_done;
  logic                   answer_due;

  always_ff @(posedge clk) begin
    if (pin_reset)
      hold_count <= COUNT_WIDTH'(HOLD_CYCLES);
    else if (hold_count != 0)
      hold_count <= hold_count - 1'b1;
  end

  assign stretch_done = !pin_reset && hold_count == 0;
  assign answer_due   = !pin_reset && hold_count <= COUNT_WIDTH'(HOLD_CYCLES - ANSWER_CYCLES);

  // Flush request to the other domain
  logic acknowledge_seen;
  logic flush_releasing;
  logic own_hold;
  logic reset_active;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (peer_flush_acknowledge),
    .q   (acknowledge_seen)
  );

  assign reset_active = pin_reset || !stretch_done || flush_request || flush_releasing;

  // A pin reset restarts the handshake from any state, including an unknown
  // one after power-up. It raises the request and clears the rest, which also
  // serves a pin reset that arrives during a release. The request stays up
  // while the pin is low, to hold the other side's ends for the whole reset.
  //
  // We take no acknowledge until ANSWER_CYCLES after the pin rises. By then
  // our request has been up longer than the other side needs to answer it,
  // so an acknowledge left over from the previous flush has been replaced,
  // and after power-up the acknowledge is known.
  //
  // Our own crossing ends are reset only once the other side holds its ends
  // (own_hold), and the request falls only after that reset has reached them
  // through crossing_reset, to avoid either side seeing the other's pointers
  // jump while it is live. The domain stays in reset until the acknowledge
  // has fallen again, when the other side has let go of its ends.
  always_ff @(posedge clk) begin
    if (pin_reset) begin
      flush_request   <= 1'b1;
      flush_releasing <= 1'b0;
      own_hold        <= 1'b0;
    end else begin
      if (flush_request && answer_due && acknowledge_seen)
        own_hold <= 1'b1;
      else if (!reset_active)
        own_hold <= 1'b0;

      if (flush_request && answer_due && acknowledge_seen && own_hold && crossing_reset) begin
        flush_request   <= 1'b0;
        flush_releasing <= 1'b1;
      end else if (flush_releasing && !acknowledge_seen) begin
        flush_releasing <= 1'b0;
      end
    end
  end

  // Answer to the other domain's request
  logic peer_request_seen;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (peer_flush_request),
    .q   (peer_request_seen)
  );

  // Distribution registers. The acknowledge rises on the same edge at which
  // the crossing ends take their reset values, one cycle after crossing_reset.
  // We leave the answer out of the pin reset. It follows the other side's
  // request, which that side's own pin reset makes known, and clearing it
  // would stall the other side's flush for as long as our pin is low.
  always_ff @(posedge clk) begin
    domain_reset      <= reset_active;
    crossing_reset    <= (own_hold && reset_active) || peer_request_seen;
    flush_acknowledge <= crossing_reset && peer_request_seen;
  end

endmodule
