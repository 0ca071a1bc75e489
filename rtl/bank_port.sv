// Port of one bank macro: the pipe's write-back, then the resolve side, then
// the pipe's next read

module bank_port (
  // Pipe write-back
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,

  // Resolve side
  input  logic        serve,
  input  logic        serve_write,
  input  logic [6:0]  serve_addr,
  input  logic [63:0] serve_data,
  input  logic        hold_reads,

  // Pipe read
  input  logic        read_valid,
  input  logic [6:0]  read_addr,
  output logic        read_ready,

  // Macro
  output logic        ram_enable,
  output logic        ram_write,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata
);

  // The pair never serves in a cycle with a write-back, so a serve needs no
  // check against the pipe here.
  assign read_ready = ~write_valid & ~serve & ~hold_reads;

  assign ram_enable = write_valid | serve | read_valid;
  assign ram_write  = write_valid | (serve & serve_write);

  always_comb begin
    if (write_valid) begin
      ram_addr = write_addr;
    end else if (serve) begin
      ram_addr = serve_addr;
    end else begin
      ram_addr = read_addr;
    end
  end

  assign ram_wdata = write_valid ? write_data : serve_data;

endmodule
