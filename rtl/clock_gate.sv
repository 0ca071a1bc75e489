// Clock gate wrapper around the kit's integrated clock gate cell

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that synchronous resets behind it see edges
  logic enable_or_reset;
  assign enable_or_reset = enable | reset;

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
