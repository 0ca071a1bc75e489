// Simulation model of the kit's integrated clock gate for benches outside sign-off

module ICGx2_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Enable latch, transparent while the clock is low
  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
