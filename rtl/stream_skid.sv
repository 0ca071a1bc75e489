// Two-entry stream register slice whose upstream ready is a flop

module stream_skid #(
  parameter int WIDTH = 8,
  parameter int MARKS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic [MARKS-1:0] in_marks,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [MARKS-1:0] out_marks,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [MARKS-1:0] skid_marks;
  logic             in_accept;
  logic             out_free;

  assign in_ready  = ~skid_valid;
  assign in_accept = in_valid & ~skid_valid;
  assign out_free  = out_ready | ~out_valid;

  // Valid flags and side marks (tuser, tlast), reset so that no control
  // output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      out_marks  <= '0;
      skid_marks <= '0;
    end else begin
      if (in_accept) begin
        skid_marks <= in_marks;
      end
      if (out_free) begin
        out_valid  <= skid_valid | in_accept;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          out_marks <= skid_marks;
        end else if (in_accept) begin
          out_marks <= in_marks;
        end
      end else if (in_accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data
  // The spare register loads on every accept, whether or not it is needed,
  // so that out_ready only reaches the output register.
  always_ff @(posedge clk) begin
    if (in_accept) begin
      skid_data <= in_data;
    end
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_accept) begin
        out_data <= in_data;
      end
    end
  end

endmodule
