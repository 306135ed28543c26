`timescale 1ns/1ps
// Probe of F, the extra core cycles of a MACO in the specification's
// derivation (e) "Throughput": the sequencer and the MAC array alone, at the
// lane count that BENCH_LANES gives (32 unless defined).
//
// Each trial runs a lead-in of one to four instructions (NOP, LDW, MACD,
// MACO, STORE; counts 1 to 4), then MACO(n) with n from 1 to 5, then
// FINISH, and reads the MACO's last_cycles. F is last_cycles less 2n at 32
// lanes, and less 3n - 2 (2 for n = 1) at fewer lanes. The host gives each
// stream burst's first word 0 to 6 core cycles after the sequencer could
// take it, and never closer than 5 core cycles to the last one (8 CK at a
// 1.0 ns core clock, the closer of the two clocks), and the second word one
// or two cycles after the first, as the router does. A stored vector is
// written 1 to 6 cycles after its store register loads. No host operand
// write and no LOOP is made, so F here counts the open burst, an LDW's last
// row and, below 32 lanes, the MAC's word queue.
//
// The largest F after each kind of instruction (the last LDW, MACD or MACO
// before the MACO) is checked against the specification's bound, given as
// plusargs (+bound_ldw, +bound_macd, +bound_maco, and +bound_macd_one,
// +bound_maco_one for a MACO of one burst). A bound exceeded, a program that
// hangs, a dropped stream burst or a fixed example that gives another figure
// fails the run. The fixed examples are programs with the host's delay 0
// and the second word two cycles after the first.
module f_bound;

`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 32;
`endif

  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_LDW = 4'h1;
  localparam logic [3:0] OP_MACD = 4'h2;
  localparam logic [3:0] OP_MACO = 4'h3;
  localparam logic [3:0] OP_STORE = 4'h4;
  localparam logic [3:0] OP_FINISH = 4'h6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // instruction buffer: the word is there in the cycle after the fetch
  logic [63:0] program_words [256];
  logic        fetch_valid;
  logic        fetch_half;
  logic [7:0]  fetch_address;
  logic [63:0] fetch_data;

  always_ff @(posedge clk)
    if (fetch_valid)
      fetch_data <= program_words[fetch_address];

  logic         start_valid = 1'b0;
  logic         stream_next_valid = 1'b0;
  logic         stream_next_first = 1'b0;
  logic         operand_read_valid;
  logic [7:0]   operand_read_row;
  logic         weight_write_valid;
  logic [9:0]   weight_write_row;
  logic         mac_issue_valid;
  logic         mac_issue_source;
  logic         mac_issue_first;
  logic [9:0]   mac_issue_row;
  logic         mac_token_valid;
  logic [5:0]   mac_token_vector;
  logic         mac_ready;
  logic         mac_reads_pending;
  logic         store_written;
  logic         running;
  logic         running_half;
  logic         done;
  logic [7:0]   program_counter;
  logic [31:0]  last_cycles;
  logic [31:0]  last_bursts;
  logic         event_start_refused;
  logic         event_stream_dropped;
  logic         event_poison_weights;
  logic [3:0]   weight_read_enable;
  logic [31:0]  weight_read_address;
  logic         store_valid;
  logic [5:0]   store_vector;
  logic         store_bad;
  logic [1023:0] store_data;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start_valid          (start_valid),
    .start_half           (1'b0),
    .clear_valid          (1'b0),
    .half_bad             (2'b00),
    .writer_busy          (1'b0),
    .writer_half          (1'b0),
    .fetch_valid          (fetch_valid),
    .fetch_half           (fetch_half),
    .fetch_address        (fetch_address),
    .fetch_data           (fetch_data),
    .stream_next_valid    (stream_next_valid),
    .stream_next_first    (stream_next_first),
    .stream_word_valid    (1'b0),
    .stream_word_poison   (1'b0),
    .operand_write_valid  (1'b0),
    .operand_read_valid   (operand_read_valid),
    .operand_read_row     (operand_read_row),
    .weight_write_valid   (weight_write_valid),
    .weight_write_row     (weight_write_row),
    .mac_issue_valid      (mac_issue_valid),
    .mac_issue_source     (mac_issue_source),
    .mac_issue_first      (mac_issue_first),
    .mac_issue_row        (mac_issue_row),
    .mac_token_valid      (mac_token_valid),
    .mac_token_vector     (mac_token_vector),
    .mac_ready            (mac_ready),
    .mac_reads_pending    (mac_reads_pending),
    .store_written        (store_written),
    .running              (running),
    .running_half         (running_half),
    .done                 (done),
    .program_counter      (program_counter),
    .last_cycles          (last_cycles),
    .last_bursts          (last_bursts),
    .event_start_refused  (event_start_refused),
    .event_stream_dropped (event_stream_dropped),
    .event_poison_weights (event_poison_weights)
  );

  mac_array #(.LANES(LANES)) u_mac (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (1'b0),
    .issue_valid         (mac_issue_valid),
    .issue_source        (mac_issue_source),
    .issue_first         (mac_issue_first),
    .issue_row           (mac_issue_row),
    .token_valid         (mac_token_valid),
    .token_vector        (mac_token_vector),
    .ready               (mac_ready),
    .reads_pending       (mac_reads_pending),
    .stream_data         ('0),
    .stream_poison       (1'b0),
    .operand_data        ('0),
    .weight_read_enable  (weight_read_enable),
    .weight_read_address (weight_read_address),
    .weight_data         ('0),
    .poison_weights      (1'b0),
    .poison_operands     (1'b0),
    .store_valid         (store_valid),
    .store_vector        (store_vector),
    .store_bad           (store_bad),
    .store_data          (store_data)
  );

  // result buffer: a stored vector is written store_latency cycles later
  int          store_latency = 1;
  logic [15:0] store_history;

  always_ff @(posedge clk)
    store_history <= rst_n ? {store_history[14:0], store_valid} : '0;

  assign store_written = store_history[store_latency - 1];

  // host: first word of a stream burst host_delay cycles after the sequencer
  // could take it, and at least MIN_SPACING cycles after the last first word
  localparam int MIN_SPACING = 5;
  int  host_delay_max = 6;
  int  second_gap_fixed = 0;
  int  since_first = 100;
  int  waited = 0;
  int  host_delay = 0;
  int  second_in = 0;
  logic can_take;

  assign can_take = u_sequencer.op_stream && !u_sequencer.remaining_zero && !u_sequencer.burst_open
                 && !(u_sequencer.op_load ? u_sequencer.load_blocked : u_sequencer.read_blocked);

  always @(negedge clk) begin
    stream_next_valid = 1'b0;
    stream_next_first = 1'b0;
    if (second_in > 0) begin
      second_in--;
      if (second_in == 0)
        stream_next_valid = 1'b1;
    end else if (can_take && since_first >= MIN_SPACING) begin
      if (waited >= host_delay) begin
        stream_next_valid = 1'b1;
        stream_next_first = 1'b1;
        since_first = 0;
        waited = 0;
        host_delay = $urandom_range(0, host_delay_max);
        second_in = (second_gap_fixed > 0) ? second_gap_fixed : $urandom_range(1, 2);
      end else begin
        waited++;
      end
    end
  end

  always @(posedge clk)
    since_first++;

  int dropped = 0;

  always @(posedge clk)
    if (rst_n && event_stream_dropped)
      dropped++;

  function automatic logic [63:0] instruction(logic [3:0] op, int count, int wbase = 0, int obase = 0,
                                              int vector = 0);
    return {op, 16'(count), 2'b00, 10'(wbase), 8'(obase), 2'b00, 6'(vector), 16'h0000};
  endfunction

  function automatic string program_text(logic [63:0] words [$]);
    string names [7] = '{"NOP", "LDW", "MACD", "MACO", "STORE", "LOOP", "FINISH"};
    string text = "";
    foreach (words[i])
      text = {text, (i == 0) ? "" : ", ", names[words[i][63:60]],
              (words[i][63:60] inside {OP_LDW, OP_MACD, OP_MACO}) ? $sformatf("(%0d)", words[i][59:44]) : ""};
    return text;
  endfunction

  int failures = 0;

  // Runs a program from a reset and returns the last_cycles it leaves.
  task automatic run_program(logic [63:0] words [$], output int cycles, output bit hung);
    foreach (program_words[i])
      program_words[i] = instruction(OP_FINISH, 0);
    foreach (words[i])
      program_words[i] = words[i];
    program_words[words.size()] = instruction(OP_FINISH, 0);
    rst_n = 1'b0;
    since_first = 100;
    waited = 0;
    second_in = 0;
    host_delay = $urandom_range(0, host_delay_max);
    dropped = 0;
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge clk) start_valid = 1'b1;
    @(negedge clk) start_valid = 1'b0;
    hung = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (done) begin
        hung = 1'b0;
        break;
      end
    end
    repeat (3) @(posedge clk);
    cycles = last_cycles;
  endtask

  function automatic int base_cycles(int n);
    if (LANES == 32)
      return 2 * n;
    return (n == 1) ? 2 : 3 * n - 2;
  endfunction

  task automatic fixed_example(logic [63:0] words [$], int expected);
    int cycles;
    bit hung;
    host_delay_max = 0;
    second_gap_fixed = 2;
    store_latency = 3;
    run_program(words, cycles, hung);
    if (hung || dropped != 0 || cycles != expected) begin
      $display("FAIL example %s: last_cycles %0d, expected %0d%s%s", program_text(words), cycles, expected,
               hung ? ", hung" : "", (dropped != 0) ? ", burst dropped" : "");
      failures++;
    end else begin
      $display("example %s: last_cycles %0d", program_text(words), cycles);
    end
  endtask

  initial begin
    string kind_names [3] = '{"LDW", "MACD", "MACO"};
    int trials;
    int seed;
    int bound [3];
    int bound_one [3];
    int worst [3][6];
    string worst_text [3][6];

    if (!$value$plusargs("trials=%d", trials))
      trials = 20000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    bound[0] = (LANES == 32) ? 3 : 2;
    bound[1] = (LANES == 32) ? 2 : 4;
    bound[2] = (LANES == 32) ? 0 : 2;
    bound_one = bound;
    if (LANES != 32) begin
      bound_one[1] = 3;
      bound_one[2] = 1;
    end
    void'($value$plusargs("bound_ldw=%d", bound[0]));
    void'($value$plusargs("bound_macd=%d", bound[1]));
    void'($value$plusargs("bound_maco=%d", bound[2]));
    void'($value$plusargs("bound_ldw_one=%d", bound_one[0]));
    void'($value$plusargs("bound_macd_one=%d", bound_one[1]));
    void'($value$plusargs("bound_maco_one=%d", bound_one[2]));
    foreach (worst[k, n])
      worst[k][n] = -1;
    $display("F probe at %0d MAC lanes, %0d trials, seed %0d", LANES, trials, seed);

    for (int t = 0; t < trials; t++) begin
      automatic logic [63:0] words [$];
      automatic int lead = $urandom_range(1, 4);
      automatic int n;
      automatic int kind = -1;
      automatic int cycles;
      automatic int f;
      automatic bit hung;
      words.delete();
      for (int i = 0; i < lead; i++) begin
        automatic logic [3:0] op = 4'($urandom_range(0, 4));
        words.push_back(instruction(op, (op inside {OP_LDW, OP_MACD, OP_MACO}) ? $urandom_range(1, 4) : 0,
                                    $urandom_range(0, 1023), 2 * $urandom_range(0, 120), $urandom_range(0, 63)));
        if (op inside {OP_LDW, OP_MACD, OP_MACO})
          kind = op - 1;
      end
      n = $urandom_range(1, 5);
      words.push_back(instruction(OP_MACO, n, $urandom_range(0, 1023), 2 * $urandom_range(0, 120)));
      store_latency = $urandom_range(1, 6);
      host_delay_max = ($urandom_range(0, 1) == 0) ? 0 : 6;
      second_gap_fixed = 0;
      run_program(words, cycles, hung);
      if (hung || dropped != 0) begin
        $display("FAIL %s:%s%s", program_text(words), hung ? " hung" : "", (dropped != 0) ? " burst dropped" : "");
        failures++;
        continue;
      end
      f = cycles - base_cycles(n);
      if (f < 0) begin
        $display("FAIL %s: last_cycles %0d below %0d", program_text(words), cycles, base_cycles(n));
        failures++;
      end
      if (kind >= 0 && f > worst[kind][n]) begin
        worst[kind][n] = f;
        worst_text[kind][n] = $sformatf("%s: last_cycles %0d", program_text(words), cycles);
      end
    end

    for (int k = 0; k < 3; k++)
      for (int n = 1; n <= 5; n++) begin
        automatic int limit = (n == 1) ? bound_one[k] : bound[k];
        automatic string verdict = (worst[k][n] > limit) ? "ABOVE the bound" : (worst[k][n] == limit) ? "reaches the bound"
                         : (worst[k][n] < 0) ? "not reached by any trial" : "below the bound";
        $display("after %-4s MACO(%0d): largest F %0d, bound %0d, %s; %s", kind_names[k], n, worst[k][n], limit,
                 verdict, worst_text[k][n]);
        if (worst[k][n] > limit)
          failures++;
      end

    // examples of the specification
    if (LANES != 32) begin
      fixed_example('{instruction(OP_MACO, 3, 0), instruction(OP_MACO, 2, 8)}, 6);
      fixed_example('{instruction(OP_MACO, 2, 0), instruction(OP_STORE, 0, 0, 0, 1), instruction(OP_MACO, 3, 8)}, 9);
      fixed_example('{instruction(OP_MACO, 1, 0), instruction(OP_MACO, 2, 8)}, 5);
      fixed_example('{instruction(OP_MACO, 2, 0), instruction(OP_STORE, 0, 0, 0, 1), instruction(OP_STORE, 0, 0, 0, 2),
                      instruction(OP_MACO, 2, 8)}, 6);
      fixed_example('{instruction(OP_MACD, 2, 0), instruction(OP_MACO, 3, 8)}, 10);
      fixed_example('{instruction(OP_LDW, 2, 100), instruction(OP_MACO, 2, 8)}, 6);
      fixed_example('{instruction(OP_MACD, 1, 0), instruction(OP_MACO, 2, 8), instruction(OP_MACD, 1, 16),
                      instruction(OP_MACO, 2, 24)}, 8);
      fixed_example('{instruction(OP_MACD, 1, 0), instruction(OP_MACO, 4, 8), instruction(OP_MACD, 1, 16),
                      instruction(OP_MACO, 4, 24)}, 14);
    end

    if (failures == 0) begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL: %0d failures", failures);
      $error("F probe failed");
    end
    $finish;
  end

endmodule
