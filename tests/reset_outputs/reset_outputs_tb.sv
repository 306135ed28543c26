// Control outputs after reset, in four states
//
// All clocks run, all four resets are held low for the specification's 64 ns
// and released together, and the inputs stay idle. Each of the 20 domains must
// show its synchronized reset low before the release and high at the end, and
// from the release on its control outputs must never be unknown: the valid,
// ready, busy and event nets between blocks, the Gray pointers and handshake
// toggles that it sends across, and the pins res_valid and scan_out.
//
// A domain that never sees its reset hardly shows at the pins. Its registers
// are reset synchronously, and the simulator takes the else branch of an if on
// an unknown reset or condition, so res_valid loads 0 all the same. The
// synchronized reset and the crossing signals do show it.
//
// Two plusargs make faulty runs: +no_reset=PORT holds that reset input high
// from time 0 (core_rst_n, phy_rst_n, host_rst_n or dram_rst_n), so that its
// synchronizers never assert and their domains are never reset, and
// +stop_phy_clk holds phy_clk low, so that its domain never leaves reset.
// +core_period_ps=N sets the core_clk period and must be given.
`timescale 1ps/1ps

module reset_outputs_tb;

  localparam time RESET_LENGTH = 64000;
  localparam time WATCH_LENGTH = 400000;

  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic [8:0] host_lane_clk = '0;
  logic [8:0] dram_lane_clk = '0;
  // Each reset input gets its first value at time 0 from the initial block
  // below, so that a held reset never falls, not even for a delta.
  logic core_rst_n;
  logic phy_rst_n;
  logic host_rst_n;
  logic dram_rst_n;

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

  // Domains
  // Index 0 is the core, 1 the phy_clk domain, 2 to 10 the host lanes and 11
  // to 19 the DRAM lanes.
  localparam int DOMAINS = 20;

  string domain_name [DOMAINS];
  wire [DOMAINS-1:0] domain_reset_n;
  wire [DOMAINS-1:0] domain_unknown;

  // Core: nets between blocks, status, then what crosses to phy_clk.
  // A reduction XOR is unknown when any bit is.
  assign domain_reset_n[0] = dut.core_reset_n;
  assign domain_unknown[0] = ^{
    dut.host_word_valid, dut.host_front_idle, dut.host_front_in_reset,
    dut.host_event_overrun, dut.host_event_unpaired, dut.host_event_resync,
    dut.dram_word_valid, dut.dram_front_idle, dut.dram_front_in_reset,
    dut.dram_event_overrun, dut.dram_event_unpaired, dut.dram_event_resync,
    dut.descriptor_valid, dut.descriptor_ready, dut.descriptor_partner_in_reset,
    dut.result_read_valid, dut.result_read_ready,
    dut.config_word_valid, dut.instr_word_valid, dut.operand_word_valid,
    dut.stream_next_valid, dut.stream_word_valid, dut.router_resync,
    dut.start_valid, dut.clear_valid, dut.fetch_valid, dut.operand_read_valid,
    dut.weight_write_valid, dut.mac_issue_valid, dut.mac_token_valid, dut.mac_ready,
    dut.mac_reads_pending, dut.store_written, dut.store_valid, dut.buffer_read_valid, dut.writer_busy,
    dut.running, dut.done, dut.event_config_dropped, dut.event_poison_config,
    dut.event_rl_rejected, dut.event_start_refused, dut.event_stream_dropped,
    dut.u_descriptor_fifo.read_pointer_gray, dut.u_result_read_fifo.read_pointer_gray,
    dut.u_return_path.write_pointer_gray, dut.u_config_mirror.request,
    dut.u_status_mirror.request} === 1'bx;

  // phy_clk: the decoder's and launch's controls, then what crosses to the core
  assign domain_reset_n[1] = dut.phy_reset_n;
  assign domain_unknown[1] = ^{
    dut.res_valid, dut.decoder_descriptor_valid, dut.decoder_descriptor_ready,
    dut.decoder_result_read_valid, dut.read_scheduled_valid, dut.launch_busy,
    dut.config_copy_update,
    dut.u_descriptor_fifo.write_pointer_gray, dut.u_result_read_fifo.write_pointer_gray,
    dut.u_return_path.read_pointer_gray, dut.u_config_mirror.acknowledge,
    dut.u_status_mirror.acknowledge} === 1'bx;

  // Lanes: the Gray write pointer, the only signal that leaves a lane domain
  for (genvar lane = 0; lane < 9; lane++) begin : g_lane_domains
    assign domain_reset_n[2 + lane] = dut.host_lane_reset_n[lane];
    assign domain_unknown[2 + lane] =
        ^dut.u_host_front.g_lane[lane].u_lane_buffer.write_pointer_gray === 1'bx;
    assign domain_reset_n[11 + lane] = dut.dram_lane_reset_n[lane];
    assign domain_unknown[11 + lane] =
        ^dut.u_dram_front.g_lane[lane].u_lane_buffer.write_pointer_gray === 1'bx;
  end

  initial begin
    domain_name[0] = "core";
    domain_name[1] = "phy";
    for (int lane = 0; lane < 9; lane++) begin
      domain_name[2 + lane] = $sformatf("host_lane%0d", lane);
      domain_name[11 + lane] = $sformatf("dram_lane%0d", lane);
    end
  end

  // Watch
  bit released = 1'b0;
  bit [DOMAINS-1:0] reset_seen = '0;
  int unknown_events [DOMAINS];
  time first_unknown [DOMAINS];
  int scan_unknown = 0;
  time scan_first_unknown = 0;
  int samples = 0;

  function automatic string padded(string name);
    while (name.len() < 11) name = {name, " "};
    return name;
  endfunction

  task automatic note_unknown();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (domain_unknown[domain]) begin
        if (unknown_events[domain] == 0) first_unknown[domain] = $time;
        unknown_events[domain]++;
      end
    end
    if ($isunknown(scan_out)) begin
      if (scan_unknown == 0) scan_first_unknown = $time;
      scan_unknown++;
    end
  endtask

  always @(domain_reset_n) begin
    if (!released) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (domain_reset_n[domain] === 1'b0) reset_seen[domain] = 1'b1;
      end
    end
  end

  always @(domain_unknown or scan_out or released) begin
    if (released) note_unknown();
  end

  always @(posedge phy_clk or posedge core_clk) begin
    if (released) begin
      samples++;
      note_unknown();
    end
  end

  initial begin
    string held;
    int not_reset;
    int not_released;
    int unknown;
    string not_reset_names;

    foreach (unknown_events[domain]) unknown_events[domain] = 0;
    if ($test$plusargs("stop_phy_clk")) begin
      phy_clk_stopped = 1'b1;
      $display("case: phy_clk held low");
    end

    // A bare +no_reset matches no name and would run a clean case.
    held = "";
    if ($test$plusargs("no_reset") && !$value$plusargs("no_reset=%s", held))
      $fatal(1, "RESET OUTPUTS FAIL: +no_reset needs a reset input, as in +no_reset=phy_rst_n");
    if (held != "" && !(held inside {"core_rst_n", "phy_rst_n", "host_rst_n", "dram_rst_n"}))
      $fatal(1, "RESET OUTPUTS FAIL: no reset input named %s", held);
    if (held != "") $display("case: %s held high", held);
    core_rst_n = held == "core_rst_n";
    phy_rst_n = held == "phy_rst_n";
    host_rst_n = held == "host_rst_n";
    dram_rst_n = held == "dram_rst_n";

    #RESET_LENGTH;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (domain_reset_n[domain] === 1'b0) reset_seen[domain] = 1'b1;
    end
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    host_rst_n = 1'b1;
    dram_rst_n = 1'b1;
    released = 1'b1;
    #WATCH_LENGTH;

    $display("Control outputs from the release of reset for %0d ns (%0d clock edges sampled)",
             WATCH_LENGTH / 1000, samples);
    not_reset = 0;
    not_released = 0;
    unknown = 0;
    not_reset_names = "";
    $display("domain       reset seen  released  unknown events  first at (ns)  verdict");
    for (int domain = 0; domain < DOMAINS; domain++) begin
      automatic bit good = reset_seen[domain] && domain_reset_n[domain] === 1'b1
                           && unknown_events[domain] == 0;
      $display("%s  %10s  %8s  %14d  %13s  %s", padded(domain_name[domain]),
               reset_seen[domain] ? "yes" : "no", domain_reset_n[domain] === 1'b1 ? "yes" : "no",
               unknown_events[domain],
               unknown_events[domain] ? $sformatf("%0.3f", first_unknown[domain] / 1000.0) : "-",
               good ? "PASS" : "FAIL");
      if (!reset_seen[domain]) begin
        not_reset++;
        not_reset_names = {not_reset_names, " ", domain_name[domain]};
      end
      if (domain_reset_n[domain] !== 1'b1) not_released++;
      if (unknown_events[domain]) unknown++;
    end
    $display("%s  %10s  %8s  %14d  %13s  %s", padded("scan_out"), "-", "-", scan_unknown,
             scan_unknown ? $sformatf("%0.3f", scan_first_unknown / 1000.0) : "-",
             scan_unknown ? "FAIL" : "PASS");
    if (scan_unknown) unknown++;

    if (samples == 0) begin
      $error("RESET OUTPUTS FAIL: no clock edge was sampled");
    end else if (not_reset) begin
      $error("RESET OUTPUTS FAIL: %0d of %0d domains never saw their reset asserted:%s",
             not_reset, DOMAINS, not_reset_names);
    end else if (unknown) begin
      $error("RESET OUTPUTS FAIL: a control output was unknown after reset");
    end else if (not_released) begin
      $error("RESET OUTPUTS FAIL: %0d of %0d domains still in reset at the end", not_released, DOMAINS);
    end else begin
      $display("RESET OUTPUTS PASS");
    end
    $finish;
  end

endmodule
