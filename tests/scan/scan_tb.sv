// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam realtime SHIFT_PERIOD = 10.0;

  logic clk_core = 1'b1;
  logic clk_ring = 1'b1;
  logic [CHAINS-1:0] core_in = '0;
  logic ring_in = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  always_comb begin
    scan_in = core_in;
    scan_in[RING_CHAIN] = ring_in;
  end

  wire s_pix_tready;
  wire s_hist_tready;
  wire [63:0] m_warp_tdata;
  wire m_warp_tvalid;
  wire m_warp_tuser;
  wire m_warp_tlast;
  wire [127:0] m_hist_tdata;
  wire m_hist_tvalid;
  wire m_hist_tuser;
  wire m_hist_tlast;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  timewarp dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b0),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b0),
    .s_pix_tdata    (128'd0),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tuser    (1'b0),
    .s_pix_tlast    (1'b0),
    .s_hist_tdata   (128'd0),
    .s_hist_tvalid  (1'b0),
    .s_hist_tready  (s_hist_tready),
    .s_hist_tuser   (1'b0),
    .s_hist_tlast   (1'b0),
    .m_warp_tdata   (m_warp_tdata),
    .m_warp_tvalid  (m_warp_tvalid),
    .m_warp_tready  (1'b0),
    .m_warp_tuser   (m_warp_tuser),
    .m_warp_tlast   (m_warp_tlast),
    .m_hist_tdata   (m_hist_tdata),
    .m_hist_tvalid  (m_hist_tvalid),
    .m_hist_tready  (1'b0),
    .m_hist_tuser   (m_hist_tuser),
    .m_hist_tlast   (m_hist_tlast),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths from the stitching stage's list
  int length [CHAINS];

  initial begin
    string path;
    string line;
    int file;
    int chain;
    int order;
    string name;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", path);
      $fatal(1);
    end
    foreach (length[i]) begin
      length[i] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s", chain, order, name) != 3 || chain < 0 || chain >= CHAINS
          || order != length[chain]) begin
        $display("SCAN FAIL: unexpected line in %s: %s", path, line);
        $fatal(1);
      end
      length[chain]++;
    end
    $fclose(file);
  end

  // Shift pattern
  // An alternating run, then a single one in zeros, then a single zero in
  // ones, each as long as the chain. Every flop inverts, so the output is the
  // input of length cycles earlier, inverted when the length is odd.
  function automatic logic pattern(int chain_length, int bit_index);
    int phase = bit_index / chain_length;
    int offset = bit_index % chain_length;
    case (phase)
      0: return logic'(offset % 2);
      1: return offset == chain_length / 2;
      default: return offset != chain_length / 2;
    endcase
  endfunction

  // Shift clocks at 100 MHz, the ring clock off the core clock's grid
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(SHIFT_PERIOD / 3);
    forever #(SHIFT_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Check and drive on the falling edge of each chain's own clock. At the
  // n-th falling edge, n rising edges have passed.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  task automatic step(input int chain, input int edges, inout bit done, output logic next);
    int chain_length = length[chain];
    int bit_index = edges - chain_length;
    logic expected;
    next = 1'b0;
    if (chain_length == 0) begin
      return;
    end
    if (bit_index >= 0 && bit_index < 3 * chain_length) begin
      expected = pattern(chain_length, bit_index) ^ logic'(chain_length % 2);
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = bit_index;
        end
        mismatches[chain]++;
      end
    end
    if (bit_index < 3 * chain_length) begin
      done = 1'b0;
    end
    if (edges < 3 * chain_length) begin
      next = pattern(chain_length, edges);
    end
  endtask

  int core_edges = 0;
  int ring_edges = 0;

  always @(negedge clk_core) begin
    bit done;
    logic next;
    done = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != RING_CHAIN) begin
        step(chain, core_edges, done, next);
        core_in[chain] <= next;
      end
    end
    core_done <= done;
    core_edges <= core_edges + 1;
  end

  always @(negedge clk_ring) begin
    bit done;
    logic next;
    done = 1'b1;
    step(RING_CHAIN, ring_edges, done, next);
    ring_in <= next;
    ring_done <= done;
    ring_edges <= ring_edges + 1;
  end

  // A chain of 25,000 flops would still finish inside this limit.
  initial begin
    #(SHIFT_PERIOD * 100000);
    $display("SCAN FAIL: time-out");
    $fatal(1);
  end

  // Result
  initial begin
    bit failed = 1'b0;
    wait (core_edges > 0 && ring_edges > 0 && core_done && ring_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || checked[chain] != 3 * length[chain] || mismatches[chain] != 0) begin
        failed = 1'b1;
      end
      $display("chain %2d  %-8s  %5d flops  %6d bits checked  %5d mismatches%s", chain,
               chain == RING_CHAIN ? "clk_ring" : "clk_core", length[chain], checked[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf(", first at bit %0d", first_mismatch[chain]) : "");
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains shifted", CHAINS);
    $finish;
  end

endmodule
