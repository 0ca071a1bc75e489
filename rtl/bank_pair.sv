// Resolve-side port of macro pair k (banks 2k and 2k + 1). Requests wait in
// an in-order queue and each is served on both macros in the same cycle, so
// the read data of both halves arrive together and need no buffer. A request
// is served only in a cycle in which neither pipe writes back, which the
// pair sees one cycle ahead in the pipes' R stages. While a request waits
// for that, both macros refuse pipe reads, so the R stages drain within
// four cycles.

module bank_pair #(
  parameter int RS_CREDITS = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // Resolve side
  input  logic                 rs_valid,
  input  logic                 rs_write,
  input  logic [6:0]           rs_addr,
  input  logic [127:0]         rs_wdata,
  output logic                 rs_credit,
  output logic                 rs_rvalid,
  output logic [127:0]         rs_rdata,

  // Pipes and macros
  input  logic [1:0]           write_soon,
  input  logic [1:0][63:0]     read_data,
  output logic                 serve,
  output logic                 serve_write,
  output logic [6:0]           serve_addr,
  output logic [1:0][63:0]     serve_data,
  output logic                 hold_reads
);

  localparam int SLOT_BITS  = $clog2(RS_CREDITS);
  localparam int COUNT_BITS = $clog2(RS_CREDITS + 1);

  // Local reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Request queue
  logic [RS_CREDITS-1:0]          queue_write;
  logic [RS_CREDITS-1:0][6:0]     queue_addr;
  logic [RS_CREDITS-1:0][127:0]   queue_data;
  logic [SLOT_BITS-1:0]           queue_put;
  logic [SLOT_BITS-1:0]           queue_get;
  logic [COUNT_BITS-1:0]          queue_count;

  // Each entry has its own clock gate, opened only by the request that
  // fills it, so the entries need no hold path.
  for (genvar slot = 0; slot < RS_CREDITS; slot++) begin : gen_slot
    logic slot_clk;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (rs_valid & (queue_put == SLOT_BITS'(slot))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic         slot_write;
    logic [6:0]   slot_addr;
    logic [127:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_write <= rs_write;
      slot_addr  <= rs_addr;
      slot_data  <= rs_wdata;
    end

    assign queue_write[slot] = slot_write;
    assign queue_addr[slot]  = slot_addr;
    assign queue_data[slot]  = slot_data;
  end

  // Serve decision
  logic waiting;
  logic clear;

  assign waiting    = queue_count > COUNT_BITS'(serve);
  assign clear      = ~(|write_soon);
  assign hold_reads = waiting & ~clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_put   <= '0;
      queue_get   <= '0;
      queue_count <= '0;
      serve       <= 1'b0;
      rs_credit   <= 1'b0;
      rs_rvalid   <= 1'b0;
    end else begin
      if (rs_valid) begin
        queue_put <= queue_put + 1'b1;
      end
      if (serve) begin
        queue_get <= queue_get + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(rs_valid) - COUNT_BITS'(serve);
      serve       <= waiting & clear;
      rs_credit   <= serve;
      rs_rvalid   <= serve & ~serve_write;
    end
  end

  // Checks
  // A flop holds no known value before its first reset, so the checks start
  // only once a reset has been seen.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset)
      checked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checked & !reset & !core_reset) begin
      assert (!(rs_valid & (queue_count == COUNT_BITS'(RS_CREDITS))));
    end
  end

  // Head to both macros
  assign serve_write = queue_write[queue_get];
  assign serve_addr  = queue_addr[queue_get];
  assign serve_data  = queue_data[queue_get];

  // Read data of both macros, valid in the cycle after the serve
  assign rs_rdata = read_data;

endmodule
