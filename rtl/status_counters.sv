// Core status: sticky flags, event counters and result bad flags as status words 0..6
module status_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_valid,

  // sequencer state
  input  logic         done,
  input  logic         running,
  input  logic         running_half,
  input  logic [1:0]   half_bad,
  input  logic [7:0]   program_counter,
  input  logic [31:0]  last_cycles,
  input  logic [31:0]  last_bursts,

  // sticky flag events
  input  logic         event_poison_config,
  input  logic         event_poison_instr,
  input  logic         event_poison_weights,
  input  logic         operand_word_valid,
  input  logic         operand_word_poison,
  input  logic         event_rl_rejected,
  input  logic         event_start_refused,
  input  logic         resync,

  // receive fronts
  input  logic         host_word_valid,
  input  logic [2:0]   host_count_corrected,
  input  logic [2:0]   host_count_uncorrectable,
  input  logic         host_event_overrun,
  input  logic         host_event_unpaired,
  input  logic         dram_word_valid,
  input  logic [2:0]   dram_count_corrected,
  input  logic [2:0]   dram_count_uncorrectable,
  input  logic         dram_event_overrun,
  input  logic         dram_event_unpaired,

  // router and writers
  input  logic [1:0]   bursts_dropped,
  input  logic [5:0]   descriptors_dropped,
  input  logic         event_resync,
  input  logic         event_ref_mismatch,
  input  logic         event_instr_dropped,
  input  logic         event_config_dropped,
  input  logic         event_stream_dropped,

  // stores
  input  logic         store_valid,
  input  logic [5:0]   store_vector,
  input  logic         store_bad,

  output logic         poison_weights,
  output logic         poison_operands,
  output logic [447:0] status_words
);

  // sticky flags
  logic poison_config;
  logic poison_instr;
  logic rl_rejected;
  logic start_refused;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_valid) begin
      poison_config <= 1'b0;
      poison_instr <= 1'b0;
      poison_weights <= 1'b0;
      poison_operands <= 1'b0;
      rl_rejected <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      poison_config <= poison_config || event_poison_config;
      poison_instr <= poison_instr || event_poison_instr;
      poison_weights <= poison_weights || event_poison_weights;
      poison_operands <= poison_operands || operand_word_valid && operand_word_poison;
      rl_rejected <= rl_rejected || event_rl_rejected;
      start_refused <= start_refused || event_start_refused;
    end
  end

  // 16-bit wrapping counters
  localparam int COUNTERS = 15;

  logic [5:0]  increment [COUNTERS];
  logic [15:0] counter [COUNTERS];

  assign increment[0] = host_word_valid ? 6'(host_count_corrected) : 6'd0;
  assign increment[1] = host_word_valid ? 6'(host_count_uncorrectable) : 6'd0;
  assign increment[2] = dram_word_valid ? 6'(dram_count_corrected) : 6'd0;
  assign increment[3] = dram_word_valid ? 6'(dram_count_uncorrectable) : 6'd0;
  assign increment[4] = 6'(host_event_overrun);
  assign increment[5] = 6'(dram_event_overrun);
  assign increment[6] = 6'(host_event_unpaired);
  assign increment[7] = 6'(dram_event_unpaired);
  assign increment[8] = 6'(bursts_dropped);
  assign increment[9] = descriptors_dropped;
  assign increment[10] = 6'(event_instr_dropped);
  assign increment[11] = 6'(event_config_dropped);
  assign increment[12] = 6'(event_stream_dropped);
  assign increment[13] = 6'(event_resync);
  assign increment[14] = 6'(event_ref_mismatch);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || clear_valid)
        counter[i] <= '0;
      else if (increment[i] != 6'd0)
        counter[i] <= counter[i] + 16'(increment[i]);
    end
  end

  // result vector bad flags
  logic [63:0] vector_bad;

  always_ff @(posedge clk) begin
    if (!rst_n)
      vector_bad <= '0;
    else if (store_valid)
      vector_bad[store_vector] <= store_bad;
  end

  // status words; result_late, RL and late_results are filled on the phy side
  logic [63:0] word [7];

  always_comb begin
    word[0] = '0;
    word[0][0] = done;
    word[0][1] = running;
    word[0][2] = running_half;
    word[0][4:3] = half_bad;
    word[0][8] = poison_config;
    word[0][9] = poison_instr;
    word[0][10] = poison_weights;
    word[0][11] = poison_operands;
    word[0][12] = rl_rejected;
    word[0][13] = start_refused;
    word[0][15] = resync;
    word[0][23:16] = program_counter;
    word[1] = {last_bursts, last_cycles};
    word[2] = vector_bad;
    word[3] = {counter[3], counter[2], counter[1], counter[0]};
    word[4] = {counter[7], counter[6], counter[5], counter[4]};
    word[5] = {counter[11], counter[10], counter[9], counter[8]};
    word[6] = {16'd0, counter[14], counter[13], counter[12]};
  end

  always_comb
    for (int i = 0; i < 7; i++)
      status_words[64*i +: 64] = word[i];

endmodule
