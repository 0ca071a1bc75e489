// Four-state check of the control outputs after both resets
`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_START = 0.3;
  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 8;
  localparam int RUN_RING_CYCLES = 100;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n;
  reg rst_ring_n;

  reg [127:0] s_pix_tdata;
  reg s_pix_tvalid;
  reg s_pix_tuser;
  reg s_pix_tlast;
  reg [127:0] s_hist_tdata;
  reg s_hist_tvalid;
  reg s_hist_tuser;
  reg s_hist_tlast;
  reg m_warp_tready;
  reg m_hist_tready;
  reg [7:0] ring_in_data;
  reg ring_in_valid;
  reg scan_en;
  reg [15:0] scan_in;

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
  wire [15:0] scan_out;

  timewarp dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .s_hist_tdata   (s_hist_tdata),
    .s_hist_tvalid  (s_hist_tvalid),
    .s_hist_tready  (s_hist_tready),
    .s_hist_tuser   (s_hist_tuser),
    .s_hist_tlast   (s_hist_tlast),
    .m_warp_tdata   (m_warp_tdata),
    .m_warp_tvalid  (m_warp_tvalid),
    .m_warp_tready  (m_warp_tready),
    .m_warp_tuser   (m_warp_tuser),
    .m_warp_tlast   (m_warp_tlast),
    .m_hist_tdata   (m_hist_tdata),
    .m_hist_tvalid  (m_hist_tvalid),
    .m_hist_tready  (m_hist_tready),
    .m_hist_tuser   (m_hist_tuser),
    .m_hist_tlast   (m_hist_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // The ring clock starts off the core clock's grid, as the two are
  // asynchronous.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(RING_PERIOD / 2 + 0.37);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Stimulus
  // Every flop and every input starts unknown. Data inputs stay unknown
  // throughout, since no control output may depend on data that is not valid.
  realtime core_release;
  realtime ring_release;

  initial begin
    core_release = RESET_START + RESET_CYCLES * CORE_PERIOD;
    ring_release = RESET_START + RESET_CYCLES * RING_PERIOD;
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    s_pix_tvalid = 1'b0;
    s_hist_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    m_warp_tready = 1'b1;
    m_hist_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'd0;
    #(core_release - RESET_START);
    rst_core_n = 1'b1;
    #(ring_release - core_release);
    rst_ring_n = 1'b1;
  end

  // Checks
  // Outputs are sampled mid-cycle on their own domain's clock, from the time
  // at which the reset must have reached the ports.
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_samples = 0;
  realtime first_unknown = -1.0;

  task automatic check(input string name, input logic value);
    if (^value === 1'bx) begin
      unknown_samples++;
      if (first_unknown < 0) begin
        first_unknown = $realtime;
      end
      if (unknown_samples <= 20) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if ($realtime >= RESET_START + QUIET_CYCLES * CORE_PERIOD) begin
      core_samples++;
      check("s_pix_tready", s_pix_tready);
      check("s_hist_tready", s_hist_tready);
      check("m_warp_tvalid", m_warp_tvalid);
      check("m_warp_tuser", m_warp_tuser);
      check("m_warp_tlast", m_warp_tlast);
      check("m_hist_tvalid", m_hist_tvalid);
      check("m_hist_tuser", m_hist_tuser);
      check("m_hist_tlast", m_hist_tlast);
    end
  end

  always @(negedge clk_ring) begin
    if ($realtime >= RESET_START + QUIET_CYCLES * RING_PERIOD) begin
      ring_samples++;
      check("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    #(RESET_START + RESET_CYCLES * RING_PERIOD + RUN_RING_CYCLES * RING_PERIOD);
    if (core_samples == 0 || ring_samples == 0) begin
      $display("FOURSTATE FAIL: no samples taken (core %0d, ring %0d)", core_samples, ring_samples);
      $fatal(1);
    end
    if (unknown_samples > 0) begin
      $display("FOURSTATE FAIL: %0d unknown samples, the first at %0.3f ns (core %0d, ring %0d cycles checked)",
               unknown_samples, first_unknown, core_samples, ring_samples);
      $fatal(1);
    end
    $display("FOURSTATE PASS: control outputs known over %0d core and %0d ring cycles", core_samples, ring_samples);
    $finish;
  end

endmodule
