// Rounded blend step of one color channel, round(weight * diff / 256)

module blend_step (
  input  logic [7:0]         weight,
  input  logic signed [10:0] diff,
  output logic signed [10:0] step
);

  // Radix-4 Booth digits of the weight
  // The weight is unsigned, so two zero bits go on top and digit 4 is 0 or 1.
  logic [10:0] code;

  assign code = {2'b00, weight, 1'b0};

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
  // correction word below, so no partial product needs a carry chain.
  logic signed [11:0] single;
  logic signed [11:0] double;
  logic signed [11:0] partial [5];

  assign single = {diff[10], diff};
  assign double = {diff, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      if (one[digit]) begin
        partial[digit] = negative[digit] ? ~single : single;
      end else if (two[digit]) begin
        partial[digit] = negative[digit] ? ~double : double;
      end else begin
        partial[digit] = negative[digit] ? 12'hFFF : 12'h000;
      end
    end
  end

  logic [8:0] correction;

  assign correction = {negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0,
                       negative[1], 1'b0, negative[0]};

  // Sum with rounding
  // Half away from zero is (prod + 128) >> 8 for prod >= 0 and
  // (prod + 127) >>> 8 below, so the rounding constant is 127 plus one
  // when diff is not negative. The sum fits 19 signed bits.
  logic               round_up;
  logic signed [18:0] total;

  assign round_up = ~diff[10];

  assign total = 19'(partial[0])
               + (19'(partial[1]) <<< 2)
               + (19'(partial[2]) <<< 4)
               + (19'(partial[3]) <<< 6)
               + (19'(partial[4]) <<< 8)
               + 19'(correction)
               + 19'sd127
               + 19'(round_up);

  assign step = total[18:8];

endmodule
