// AXI4-Stream sink that compares every beat with a case file and checks
// that the engine holds tvalid and its payload until the transfer
module tb_axis_sink #(
  parameter int    WIDTH = 64,
  parameter int    DEPTH = 65536,
  parameter int    TILE_BEATS = 512,
  parameter string NAME = "m_axis"
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  input  logic             tuser,
  input  logic             tlast,
  output logic             tready,
  input  logic             checks_on,
  input  logic             in_reset
);
  import tb_pkg::*;

  localparam int REPORTED_MISMATCHES = 4;

  // tlast, tuser, tdata
  logic [WIDTH+1:0] expected[DEPTH];

  int          count = 0;
  int          repeats = 1;
  int          received = 0;
  bit          armed = 0;
  bit          stalled = 0;
  int          ready_percent = 100;
  int unsigned mismatches = 0;
  int          first_mismatch = -1;
  realtime     last_time = 0;
  logic [31:0] random_state = 32'h3C6E_F372;

  logic             held_valid = 0;
  logic [WIDTH+1:0] held_beat = '0;

  initial tready = 0;

  function automatic void seed(logic [31:0] value);
    random_state = xorshift(value ^ 32'hA54F_F53A);
  endfunction

  task automatic load(string path, int beat_count);
    armed = 0;
    if (beat_count > DEPTH) begin
      fail($sformatf("%s: %0d beats do not fit the bench's %0d", NAME, beat_count, DEPTH));
      return;
    end
    if (beat_count > 0)
      $readmemh(path, expected, 0, beat_count - 1);
    count = beat_count;
    repeats = 1;
    received = 0;
    mismatches = 0;
    first_mismatch = -1;
  endtask

  // Expect the loaded beats again from the first one. While not armed any
  // beat is an error.
  function automatic void rearm(bit enable);
    received = 0;
    armed = enable;
    mismatches = 0;
    first_mismatch = -1;
  endfunction

  function automatic bit complete();
    return received >= count * repeats;
  endfunction

  always @(posedge clk) begin
    logic [WIDTH+1:0] beat;
    beat = {tlast, tuser, tdata};

    if (checks_on && !in_reset && held_valid && (!tvalid || beat !== held_beat))
      fail($sformatf("%s dropped or changed a beat before its transfer (beat %0d)", NAME, received));

    if (checks_on && tvalid && tready) begin
      last_time = $realtime;
      if (!armed || received >= count * repeats) begin
        fail($sformatf("%s sent beat %0d while none was expected: %0h", NAME, received, beat));
      end else begin
        if (beat !== expected[received % count]) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = received;
          if (mismatches <= REPORTED_MISMATCHES)
            fail($sformatf("%s beat %0d (tile %0d beat %0d): got last %b user %b data %0h, expected last %b user %b data %0h",
                           NAME, received, received / TILE_BEATS, received % TILE_BEATS,
                           beat[WIDTH+1], beat[WIDTH], beat[WIDTH-1:0],
                           expected[received % count][WIDTH+1], expected[received % count][WIDTH],
                           expected[received % count][WIDTH-1:0]));
        end
        received++;
      end
    end

    held_valid <= tvalid && !tready && !in_reset;
    held_beat <= beat;

    random_state = xorshift(random_state);
    tready <= !stalled && (ready_percent >= 100 || int'(random_state % 100) < ready_percent);
  end

endmodule
