// Buffer hand-over check, bound into the top. Resolve raises resolve_done and
// load_done when it issues its last request to a tile buffer, and the
// requests are served later from the pair queues. A splat must not touch that
// buffer before every one of them has been served.
module tb_buffer_order (
  input  logic             clk,
  input  logic             core_reset,

  // Resolve-side requests entering the pair queues, and their service
  input  logic [7:0]       rs_valid,
  input  logic [7:0][6:0]  rs_addr,
  input  logic [7:0]       pair_serve,
  input  logic [7:0][6:0]  pair_serve_addr,

  // Pipe accesses at the bank ports
  input  logic [15:0]      bank_read_valid,
  input  logic [15:0]      bank_read_ready,
  input  logic [15:0][6:0] bank_read_addr,
  input  logic [15:0]      bank_write_valid,
  input  logic [15:0][6:0] bank_write_addr,

  // Done flags, for the margin report
  input  logic             resolve_done,
  input  logic             load_done
);
  import tb_pkg::*;

  // Before the first reset every flop is unknown, and the pair queues and
  // pipes take their reset one cycle after core_reset, so both are skipped.
  bit armed = 0;
  bit reset_late = 1;

  int unsigned cycle = 0;
  int          outstanding[2] = '{0, 0};
  bit          resolve_owns[2] = '{0, 0};
  int unsigned last_serve[2] = '{0, 0};
  int unsigned last_done = 0;
  bit          done_seen = 0;

  int unsigned handovers = 0;
  int unsigned violations = 0;
  int          least_gap = -1;
  int          most_drain = -1;
  int          least_margin = -1;

  always @(posedge clk) begin
    int issued[2];
    int served[2];
    int buffer;

    cycle++;
    if (core_reset === 1'b1 || reset_late) begin
      armed |= core_reset === 1'b1;
      reset_late = core_reset === 1'b1;
      outstanding = '{0, 0};
      resolve_owns = '{0, 0};
      done_seen = 0;
    end else if (armed) begin
      issued = '{0, 0};
      served = '{0, 0};

      // Requests issued in this cycle count as outstanding already.
      for (int pair = 0; pair < 8; pair++) begin
        if (rs_valid[pair] === 1'b1) begin
          buffer = int'(rs_addr[pair][6]);
          issued[buffer]++;
          resolve_owns[buffer] = 1;
        end
        if (pair_serve[pair] === 1'b1) begin
          buffer = int'(pair_serve_addr[pair][6]);
          served[buffer]++;
          last_serve[buffer] = cycle;
        end
      end

      if (resolve_done === 1'b1 || load_done === 1'b1) begin
        last_done = cycle;
        done_seen = 1;
      end

      for (int side = 0; side < 2; side++)
        outstanding[side] += issued[side];

      // A pipe read or write-back in this cycle reaches the macro at the
      // same edge as a serve in this cycle, on another macro.
      for (int bank = 0; bank < 16; bank++) begin
        if (bank_read_valid[bank] === 1'b1 && bank_read_ready[bank] === 1'b1)
          check_pipe(bank, "read", int'(bank_read_addr[bank][6]), served);
        if (bank_write_valid[bank] === 1'b1)
          check_pipe(bank, "write-back", int'(bank_write_addr[bank][6]), served);
      end

      for (int side = 0; side < 2; side++) begin
        outstanding[side] -= served[side];
        if (outstanding[side] < 0) begin
          fail($sformatf("buffer %0d: pair ports served more resolve-side requests than were issued", side));
          outstanding[side] = 0;
        end
      end
    end
  end

  function automatic void check_pipe(int bank, string kind, int buffer, int served[2]);
    int left;
    left = outstanding[buffer] - served[buffer];
    if (left != 0) begin
      violations++;
      fail($sformatf("bank %0d pipe %s reaches buffer %0d while %0d resolve-side requests to it are not yet served",
                     bank, kind, buffer, left));
    end

    if (resolve_owns[buffer]) begin
      resolve_owns[buffer] = 0;
      handovers++;
      if (left != 0)
        return;
      if (least_gap < 0 || int'(cycle - last_serve[buffer]) < least_gap)
        least_gap = int'(cycle - last_serve[buffer]);
      if (done_seen && int'(last_serve[buffer] - last_done) > most_drain)
        most_drain = int'(last_serve[buffer] - last_done);
      if (done_seen && (least_margin < 0 || int'(cycle - last_done) < least_margin))
        least_margin = int'(cycle - last_done);
    end
  endfunction

  final begin
    $display("BUFFER ORDER %0d hand-overs, %0d violations, last service at most %0d cycles after the done flag, first pipe access at least %0d cycles after the last service and %0d after the done flag",
             handovers, violations, most_drain, least_gap, least_margin);
  end

endmodule

bind timewarp tb_buffer_order u_buffer_order (
  .clk              (clk_core),
  .core_reset       (core_reset),
  .rs_valid         (rs_valid),
  .rs_addr          (rs_addr),
  .pair_serve       (pair_serve),
  .pair_serve_addr  (pair_serve_addr),
  .bank_read_valid  (bank_read_valid),
  .bank_read_ready  (bank_read_ready),
  .bank_read_addr   (bank_read_addr),
  .bank_write_valid (bank_write_valid),
  .bank_write_addr  (bank_write_addr),
  .resolve_done     (resolve_done),
  .load_done        (load_done)
);
