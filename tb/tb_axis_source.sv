// AXI4-Stream source that plays the beats of a case file
module tb_axis_source #(
  parameter int    WIDTH = 128,
  parameter int    DEPTH = 65536,
  parameter string NAME = "s_axis"
) (
  input  logic             clk,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  output logic             tuser,
  output logic             tlast,
  input  logic             tready
);
  import tb_pkg::*;

  // tlast, tuser, tdata
  logic [WIDTH+1:0] beats[DEPTH];

  int          count = 0;
  int          repeats = 1;
  int          next_beat = 0;
  int          stop_at = 0;
  int          filler_left = 0;
  bit          running = 0;
  bit          filler = 0;
  int          gap_percent = 0;
  int unsigned accepted = 0;
  realtime     first_accept_time = 0;
  logic [31:0] random_state = 32'h6A09_E667;

  initial begin
    tvalid = 0;
    tdata = '0;
    tuser = 0;
    tlast = 0;
  end

  function automatic void seed(logic [31:0] value);
    random_state = xorshift(value ^ 32'hBB67_AE85);
  endfunction

  task automatic load(string path, int beat_count);
    if (beat_count > DEPTH) begin
      fail($sformatf("%s: %0d beats do not fit the bench's %0d", NAME, beat_count, DEPTH));
      return;
    end
    running = 0;
    wait (!tvalid);
    if (beat_count > 0)
      $readmemh(path, beats, 0, beat_count - 1);
    count = beat_count;
    repeats = 1;
    filler_left = 0;
    next_beat = 0;
    stop_at = beat_count;
    accepted = 0;
  endtask

  function automatic int total();
    return count * repeats;
  endfunction

  // Send beats from index first up to, not including, stop_at, after
  // filler_beats beats of random data with tuser and tlast low.
  task automatic start(int first = 0, int filler_beats = 0);
    wait (!tvalid);
    filler_left = filler_beats;
    next_beat = first;
    stop_at = total();
    accepted = 0;
    running = 1;
  endtask

  function automatic void resume();
    stop_at = total();
  endfunction

  function automatic bit done();
    return next_beat >= total() && !tvalid;
  endfunction

  always @(posedge clk) begin
    bit busy;
    busy = tvalid;
    if (tvalid && tready) begin
      if (filler) begin
        filler_left--;
      end else begin
        if (accepted == 0)
          first_accept_time = $realtime;
        accepted++;
        next_beat++;
      end
      busy = 0;
    end
    if (!busy) begin
      random_state = xorshift(random_state);
      filler <= 1'b0;
      if (running && filler_left > 0 && !(gap_percent != 0 && int'(random_state % 100) < gap_percent)) begin
        tvalid <= 1'b1;
        filler <= 1'b1;
        tuser <= 1'b0;
        tlast <= 1'b0;
        tdata <= WIDTH'({(WIDTH + 31) / 32{xorshift(random_state)}});
      end else if (running && filler_left == 0 && next_beat < total() && next_beat < stop_at
                   && !(gap_percent != 0 && int'(random_state % 100) < gap_percent)) begin
        tvalid <= 1'b1;
        {tlast, tuser, tdata} <= beats[next_beat % count];
      end else begin
        tvalid <= 1'b0;
        tuser <= 1'b0;
        tlast <= 1'b0;
        tdata <= WIDTH'({(WIDTH + 31) / 32{random_state}});
      end
    end
  end

endmodule
