// Product of a signed 16-bit factor and an unsigned depth byte, radix-4 Booth

module parallax_product (
  input  logic signed [15:0] factor,
  input  logic [7:0]         depth_byte,
  output logic signed [23:0] product
);

  // Radix-4 Booth digits of the byte
  // The byte is unsigned, so two zero bits go on top and digit 4 is 0 or 1.
  logic [10:0] code;

  assign code = {2'b00, depth_byte, 1'b0};

  logic [4:0] one;
  logic [4:0] two;
  logic [4:0] negative;

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      one[digit]      = code[2 * digit + 1] ^ code[2 * digit];
      two[digit]      = (code[2 * digit + 2] & ~code[2 * digit + 1] & ~code[2 * digit])
                      | (~code[2 * digit + 2] & code[2 * digit + 1] & code[2 * digit]);
      negative[digit] = code[2 * digit + 2];
    end
  end

  // Partial products
  // A negative digit takes the inverted multiple here and its +1 in the
  // correction word below.
  logic signed [16:0] single;
  logic signed [16:0] double;
  logic signed [16:0] partial [5];

  assign single = {factor[15], factor};
  assign double = {factor, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      if (one[digit]) begin
        partial[digit] = negative[digit] ? ~single : single;
      end else if (two[digit]) begin
        partial[digit] = negative[digit] ? ~double : double;
      end else begin
        partial[digit] = negative[digit] ? 17'h1FFFF : 17'h00000;
      end
    end
  end

  logic [8:0] correction;

  assign correction = {negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0,
                       negative[1], 1'b0, negative[0]};

  assign product = 24'(partial[0])
                 + (24'(partial[1]) <<< 2)
                 + (24'(partial[2]) <<< 4)
                 + (24'(partial[3]) <<< 6)
                 + (24'(partial[4]) <<< 8)
                 + 24'(correction);

endmodule
