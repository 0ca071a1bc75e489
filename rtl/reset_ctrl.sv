// Reset sequencer of one clock domain. The pin is synchronized and stretched
// to at least STRETCH_CYCLES of the domain's clock after it rises, and the
// domain stays in reset until the other domain has flushed its end of every
// crossing and acknowledged (a four-phase handshake on flush_request). The same
// instance answers the other domain's request by holding this domain's
// crossing ends in reset and acknowledging once they are flushed.

module reset_ctrl #(
  parameter int STRETCH_CYCLES = 16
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

  localparam int COUNT_WIDTH = $clog2(STRETCH_CYCLES + 1);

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
  logic [COUNT_WIDTH-1:0] stretch_count;
  logic                   stretch_done;

  always_ff @(posedge clk) begin
    if (pin_reset)
      stretch_count <= COUNT_WIDTH'(STRETCH_CYCLES);
    else if (stretch_count != 0)
      stretch_count <= stretch_count - 1'b1;
  end

  assign stretch_done = !pin_reset && stretch_count == 0;

  // Flush request to the other domain
  logic acknowledge_seen;
  logic flush_releasing;
  logic flush_needed;
  logic own_hold;
  logic reset_active;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (peer_flush_acknowledge),
    .q   (acknowledge_seen)
  );

  assign reset_active = pin_reset || !stretch_done || flush_request
                        || flush_releasing || flush_needed;

  // A new request starts only from idle, where the previous acknowledge has
  // fallen. A pin reset that arrives while the request is being released is
  // remembered in flush_needed and served after it. Our own crossing ends are
  // reset only once the other side holds its ends (own_hold), and the request
  // falls only after that reset has reached them through crossing_reset, so
  // neither side ever sees the other's pointers jump while it is live. The
  // request also stays up while the pin is low, so that a long pin reset keeps
  // the other side's ends held throughout.
  always_ff @(posedge clk) begin
    if (flush_request) begin
      if (acknowledge_seen)
        own_hold <= 1'b1;
      if (acknowledge_seen && own_hold && crossing_reset && !pin_reset) begin
        flush_request   <= 1'b0;
        flush_releasing <= 1'b1;
      end
    end else if (flush_releasing) begin
      if (pin_reset)
        flush_needed <= 1'b1;
      if (!acknowledge_seen)
        flush_releasing <= 1'b0;
    end else if (pin_reset || flush_needed) begin
      flush_request <= 1'b1;
      flush_needed  <= 1'b0;
    end

    if (!reset_active)
      own_hold <= 1'b0;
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
  always_ff @(posedge clk) begin
    domain_reset      <= reset_active;
    crossing_reset    <= (own_hold && reset_active) || peer_request_seen;
    flush_acknowledge <= crossing_reset && peer_request_seen;
  end

endmodule
