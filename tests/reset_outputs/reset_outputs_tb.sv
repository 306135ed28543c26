// Control outputs after reset, in four states
//
// All clocks run, all four resets are held low for the specification's 64 ns
// and released together, and the inputs stay idle. From the release on,
// res_valid and scan_out must never be unknown. Two plusargs make faulty
// runs: +no_reset=PORT keeps one reset input high throughout, and
// +stop_phy_clk holds phy_clk low, so that its domain is never reset.
// +core_period_ps=N sets the core_clk period and must be given.
`timescale 1ps/1ps

module reset_outputs_tb;

  localparam time RESET_LENGTH = 64000;
  localparam time WATCH_LENGTH = 400000;

  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic [8:0] host_lane_clk = '0;
  logic [8:0] dram_lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic phy_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic dram_rst_n = 1'b0;

  wire [287:0] res_data;
  wire [1:0]   res_valid;
  wire [15:0]  scan_out;

  icefall_ndp dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .phy_clk(phy_clk), .phy_rst_n(phy_rst_n), .host_rst_n(host_rst_n), .dram_rst_n(dram_rst_n),
    .host_lane0_clk(host_lane_clk[0]), .host_lane0_data('0), .host_lane0_valid(1'b0), .host_lane0_first(1'b0),
    .host_lane1_clk(host_lane_clk[1]), .host_lane1_data('0), .host_lane1_valid(1'b0), .host_lane1_first(1'b0),
    .host_lane2_clk(host_lane_clk[2]), .host_lane2_data('0), .host_lane2_valid(1'b0), .host_lane2_first(1'b0),
    .host_lane3_clk(host_lane_clk[3]), .host_lane3_data('0), .host_lane3_valid(1'b0), .host_lane3_first(1'b0),
    .host_lane4_clk(host_lane_clk[4]), .host_lane4_data('0), .host_lane4_valid(1'b0), .host_lane4_first(1'b0),
    .host_lane5_clk(host_lane_clk[5]), .host_lane5_data('0), .host_lane5_valid(1'b0), .host_lane5_first(1'b0),
    .host_lane6_clk(host_lane_clk[6]), .host_lane6_data('0), .host_lane6_valid(1'b0), .host_lane6_first(1'b0),
    .host_lane7_clk(host_lane_clk[7]), .host_lane7_data('0), .host_lane7_valid(1'b0), .host_lane7_first(1'b0),
    .host_lane8_clk(host_lane_clk[8]), .host_lane8_data('0), .host_lane8_valid(1'b0), .host_lane8_first(1'b0),
    .dram_lane0_clk(dram_lane_clk[0]), .dram_lane0_data('0), .dram_lane0_valid(1'b0), .dram_lane0_first(1'b0),
    .dram_lane1_clk(dram_lane_clk[1]), .dram_lane1_data('0), .dram_lane1_valid(1'b0), .dram_lane1_first(1'b0),
    .dram_lane2_clk(dram_lane_clk[2]), .dram_lane2_data('0), .dram_lane2_valid(1'b0), .dram_lane2_first(1'b0),
    .dram_lane3_clk(dram_lane_clk[3]), .dram_lane3_data('0), .dram_lane3_valid(1'b0), .dram_lane3_first(1'b0),
    .dram_lane4_clk(dram_lane_clk[4]), .dram_lane4_data('0), .dram_lane4_valid(1'b0), .dram_lane4_first(1'b0),
    .dram_lane5_clk(dram_lane_clk[5]), .dram_lane5_data('0), .dram_lane5_valid(1'b0), .dram_lane5_first(1'b0),
    .dram_lane6_clk(dram_lane_clk[6]), .dram_lane6_data('0), .dram_lane6_valid(1'b0), .dram_lane6_first(1'b0),
    .dram_lane7_clk(dram_lane_clk[7]), .dram_lane7_data('0), .dram_lane7_valid(1'b0), .dram_lane7_first(1'b0),
    .dram_lane8_clk(dram_lane_clk[8]), .dram_lane8_data('0), .dram_lane8_valid(1'b0), .dram_lane8_first(1'b0),
    // Both command slots deselected
    .cmd_cs_n(2'b11), .cmd_act_n(2'b11), .cmd_bg('0), .cmd_ba('0), .cmd_addr('0),
    .res_data(res_data), .res_valid(res_valid),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Clocks
  // An odd core period cannot be halved on whole picoseconds, so core_clk is
  // low for the lower half and high for the rest (416 and 417 ps of 833).
  int core_period_ps = 0;
  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps) || core_period_ps < 2)
      $fatal(1, "RESET OUTPUTS FAIL: no core_clk period, give +core_period_ps=N");
    forever begin
      #(core_period_ps / 2) core_clk = 1'b1;
      #(core_period_ps - core_period_ps / 2) core_clk = 1'b0;
    end
  end

  bit phy_clk_stopped = 1'b0;
  always #625 phy_clk = ~phy_clk & ~phy_clk_stopped;

  // The lane strobes are mesochronous to phy_clk at unknown phases, so each
  // lane gets its own offset.
  for (genvar lane = 0; lane < 9; lane++) begin : g_lane_clocks
    initial begin
      #(37 * lane + 11);
      forever #625 host_lane_clk[lane] = ~host_lane_clk[lane];
    end
    initial begin
      #(53 * lane + 29);
      forever #625 dram_lane_clk[lane] = ~dram_lane_clk[lane];
    end
  end

  // Watch
  bit released = 1'b0;
  int valid_unknown = 0;
  int scan_unknown = 0;
  int samples = 0;
  time valid_first_unknown = 0;
  time scan_first_unknown = 0;

  always @(res_valid or scan_out or released) begin
    if (released && $isunknown(res_valid)) begin
      if (valid_unknown == 0) valid_first_unknown = $time;
      valid_unknown++;
    end
    if (released && $isunknown(scan_out)) begin
      if (scan_unknown == 0) scan_first_unknown = $time;
      scan_unknown++;
    end
  end

  always @(posedge phy_clk or posedge core_clk) begin
    if (released) begin
      samples++;
      if ($isunknown(res_valid)) begin
        if (valid_unknown == 0) valid_first_unknown = $time;
        valid_unknown++;
      end
      if ($isunknown(scan_out)) begin
        if (scan_unknown == 0) scan_first_unknown = $time;
        scan_unknown++;
      end
    end
  end

  initial begin
    string held;
    if ($test$plusargs("stop_phy_clk")) begin
      phy_clk_stopped = 1'b1;
      $display("case: phy_clk held low");
    end
    if ($value$plusargs("no_reset=%s", held)) begin
      case (held)
        "core_rst_n": core_rst_n = 1'b1;
        "phy_rst_n": phy_rst_n = 1'b1;
        "host_rst_n": host_rst_n = 1'b1;
        "dram_rst_n": dram_rst_n = 1'b1;
        default: $fatal(1, "RESET OUTPUTS FAIL: no reset input named %s", held);
      endcase
      $display("case: %s held high", held);
    end
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    host_rst_n = 1'b1;
    dram_rst_n = 1'b1;
    released = 1'b1;
    #WATCH_LENGTH;

    $display("Control outputs from the release of reset for %0d ns (%0d clock edges sampled)",
             WATCH_LENGTH / 1000, samples);
    $display("output          unknown events  first at (ns)  verdict");
    $display("res_valid[1:0]  %14d  %13s  %s", valid_unknown,
             valid_unknown ? $sformatf("%0.3f", valid_first_unknown / 1000.0) : "-",
             valid_unknown ? "FAIL" : "PASS");
    $display("scan_out[15:0]  %14d  %13s  %s", scan_unknown,
             scan_unknown ? $sformatf("%0.3f", scan_first_unknown / 1000.0) : "-",
             scan_unknown ? "FAIL" : "PASS");
    if (samples == 0) begin
      $error("RESET OUTPUTS FAIL: no clock edge was sampled");
    end else if (valid_unknown || scan_unknown) begin
      $error("RESET OUTPUTS FAIL: a control output was unknown after reset");
    end else begin
      $display("RESET OUTPUTS PASS");
    end
    $finish;
  end

endmodule
