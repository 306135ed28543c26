`timescale 1ns/1ps
// Burst-to-result latency, measured around the top-level testbench
module latency_probe;

  icefall_ndp_tb tb ();

  // last lane word of every DRAM burst at the port
  real burst_end_ns [int];
  int  port_bursts [18];

  for (genvar li = 9; li < 18; li++) begin : g_lane
    initial port_bursts[li] = 0;

    always @(posedge tb.lane_clk[li]) begin
      if (tb.lane_valid[li] && !tb.lane_first[li]) begin
        int k;
        k = port_bursts[li];
        if (!burst_end_ns.exists(k) || burst_end_ns[k] < $realtime)
          burst_end_ns[k] = $realtime;
        port_bursts[li] = k + 1;
      end
    end
  end

  // DRAM bursts out of the front, the stream bursts among them, and stores
  int       front_bursts = 0;
  int       stream_burst = -1;
  int       pending_burst = -1;
  bit [3:0] previous_op = '0;
  real      worst_ns = 0.0;
  int       stores = 0;

  // The STORE issues in the cycle that takes the first word of the MACD's
  // last burst, so that burst is the latest stream burst at the STORE.
  always @(posedge tb.core_clk) begin
    if (tb.dut.dram_word_valid && tb.dut.dram_word_first)
      front_bursts++;
    if (tb.dut.stream_next_first)
      stream_burst = front_bursts - 1;

    if (tb.dut.u_sequencer.issue) begin
      if (tb.dut.u_sequencer.issue_op == 4'h4 && previous_op == 4'h2)
        pending_burst = stream_burst;
      previous_op = tb.dut.u_sequencer.issue_op;
    end

    if (tb.dut.u_result_buffer.store_write && pending_burst >= 0) begin
      real latency_ns;
      latency_ns = $realtime - burst_end_ns[pending_burst];
      $display("LATENCY store at %0.3f ns, burst %0d, %0.3f ns", $realtime, pending_burst, latency_ns);
      if (latency_ns > worst_ns)
        worst_ns = latency_ns;
      stores++;
      pending_burst = -1;
    end
  end

  final begin
    int lane_spread = 0;
    for (int li = 10; li < 18; li++)
      if (port_bursts[li] != port_bursts[9])
        lane_spread = 1;
    if (lane_spread || port_bursts[9] != front_bursts)
      $display("LATENCY MISMATCH port bursts %0d, front bursts %0d", port_bursts[9], front_bursts);
    $display("LATENCY worst %0.3f ns over %0d stores", worst_ns, stores);
  end

endmodule
