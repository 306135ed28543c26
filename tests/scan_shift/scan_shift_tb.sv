// Scan shift through every chain of the routed netlist
//
// Each chain gets its own pseudo-random pattern on scan_in. Every register
// starts unknown, so scan_out must stay unknown until the first pattern bit
// has passed the whole chain, and then give the pattern back, inverted where
// the chain inverts. +chains= names the file of chain lengths and polarities.
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 160;
  localparam time PERIOD = 10000;

  // The clock starts high, so that its first rising edge comes after the
  // first pattern bit is driven.
  logic        scan_clk = 1'b1;
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;

  // Shift mode: every clock mux passes scan_clk and every clock gate is open.
  // The functional clocks stay low and the resets released.
  icefall_ndp dut (
    .core_clk(1'b0), .phy_clk(1'b0),
    .host_lane0_clk(1'b0), .host_lane1_clk(1'b0), .host_lane2_clk(1'b0),
    .host_lane3_clk(1'b0), .host_lane4_clk(1'b0), .host_lane5_clk(1'b0),
    .host_lane6_clk(1'b0), .host_lane7_clk(1'b0), .host_lane8_clk(1'b0),
    .dram_lane0_clk(1'b0), .dram_lane1_clk(1'b0), .dram_lane2_clk(1'b0),
    .dram_lane3_clk(1'b0), .dram_lane4_clk(1'b0), .dram_lane5_clk(1'b0),
    .dram_lane6_clk(1'b0), .dram_lane7_clk(1'b0), .dram_lane8_clk(1'b0),
    .core_rst_n(1'b1), .phy_rst_n(1'b1), .host_rst_n(1'b1), .dram_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_clk(scan_clk),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  int inverting [CHAINS];
  int traced [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int early_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];

  // Reads the chain file: index, length, 1 if inverting, 1 if traced
  task automatic read_chains();
    string path;
    int file;
    int index;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d %d %d %d\n", index, length[chain], inverting[chain], traced[chain]);
      if (fields != 4 || index != chain || length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: line %0d of %s is unreadable", chain + 1, path);
      end
    end
    $fclose(file);
  endtask

  // Maximal-length 16-bit LFSR, one seed a chain
  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [15:0] state;
    logic [PATTERN_BITS-1:0] bits;
    state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      bits[bit_index] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
    return bits;
  endfunction

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    int longest;
    int failures;
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = make_pattern(chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Bit k goes in before rising edge k. After edge k the last register
    // holds bit k - length + 1, which is then seen on scan_out.
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_index < PATTERN_BITS) ? pattern[chain][edge_index] : 1'b0;
      end
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_index - length[chain] + 1;
        if (position < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            if (early_known[chain] == 0) begin
              first_known[chain] = edge_index;
            end
            early_known[chain]++;
          end
        end else if (position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ inverting[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = position;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failures = 0;
    $display("Scan shift, %0d pattern bits a chain", PATTERN_BITS);
    $display("chain  length   polarity  known early  compared  mismatches  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = traced[chain] == 1 && early_known[chain] == 0 && mismatches[chain] == 0
               && compared[chain] == PATTERN_BITS;
      if (!passed) begin
        failures++;
      end
      $display("%5d  %6d  %9s  %11d  %8d  %10d  %s%s", chain, length[chain],
               inverting[chain] ? "inverting" : "true", early_known[chain], compared[chain],
               mismatches[chain], passed ? "PASS" : "FAIL",
               traced[chain] ? "" : " (netlist trace open)");
      if (early_known[chain] != 0) begin
        $display("       known from edge %0d, %0d edges before the pattern", first_known[chain],
                 length[chain] - 1 - first_known[chain]);
      end
      if (mismatches[chain] != 0) begin
        $display("       first mismatch at pattern bit %0d", first_mismatch[chain]);
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
