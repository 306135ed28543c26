// INT8 multiply-accumulate array with 32 INT32 accumulators.
//
// A burst is 64 bytes in two words, and byte k meets byte k mod 32 of the
// weight row of its word and lands in accumulator k mod 32. With 32 lanes
// each word is one step: the weights are read in the cycle the word enters,
// and the step multiplies the word as it stands in the router or operand
// macro output. With fewer lanes a burst takes three steps, some of which
// straddle both words, so the words wait in a short queue and the lane to
// accumulator mapping rotates by the step's first byte. A STORE token moves
// down the same pipeline with the last word before it, or alone, so it copies
// and clears the sums exactly between the words issued before and after it.
module mac_array #(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_enable,

  // words entering, in the cycle the router or operand read decides them
  input  logic          issue_valid,
  input  logic          issue_source,
  input  logic          issue_first,
  input  logic [9:0]    issue_row,
  input  logic          token_valid,
  input  logic [5:0]    token_vector,
  output logic          ready,
  output logic          reads_pending,

  // word data, one cycle after issue
  input  logic [255:0]  stream_data,
  input  logic          stream_poison,
  input  logic [255:0]  operand_data,

  // weight buffer
  output logic [3:0]    weight_read_enable,
  output logic [31:0]   weight_read_address,
  input  logic [1023:0] weight_data,

  // global poison flags
  input  logic          poison_weights,
  input  logic          poison_operands,

  // STORE to the result buffer
  output logic          store_valid,
  output logic [5:0]    store_vector,
  output logic          store_bad,
  output logic [1023:0] store_data
);

  localparam int STEPS = (64 + LANES - 1) / LANES;

  // first pipeline stage after the front end: one step
  logic [7:0]   step_operand [LANES];
  logic [7:0]   step_weight [LANES];
  logic [LANES-1:0] step_active;
  logic [4:0]   step_rotation;
  logic         step_token;
  logic [5:0]   step_vector;
  logic         step_poison;

  // word stage, common to both front ends
  logic         word_valid;
  logic         word_source;
  logic         word_token;
  logic [5:0]   word_vector;
  logic [255:0] word_data;
  logic         word_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_token <= 1'b0;
    end else begin
      word_valid <= issue_valid;
      word_token <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_source <= issue_source;
    word_vector <= token_vector;
  end

  assign word_data = word_source ? operand_data : stream_data;
  assign word_poison = word_valid && !word_source && stream_poison;

  if (LANES == 32) begin : g_direct

    // weight read in the issue cycle, one bank a word
    for (genvar bank = 0; bank < 4; bank++) begin : g_read
      assign weight_read_enable[bank] = issue_valid && issue_row[1:0] == 2'(bank);
      assign weight_read_address[8*bank +: 8] = issue_row[9:2];
    end

    logic [1:0]   word_bank;
    logic [255:0] word_weights;

    always_ff @(posedge clk)
      word_bank <= issue_row[1:0];

    assign word_weights = weight_data[256*word_bank +: 256];

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign step_operand[lane] = word_data[8*lane +: 8];
      assign step_weight[lane] = word_weights[8*lane +: 8];
    end

    assign step_active = {32{word_valid}};
    assign step_rotation = '0;
    assign step_token = word_token;
    assign step_vector = word_vector;
    assign step_poison = word_poison;
    assign ready = 1'b1;
    assign reads_pending = 1'b0;

  end else begin : g_queued

    localparam int DEPTH = 4;

    logic       word_first;
    logic [9:0] word_row;

    always_ff @(posedge clk) begin
      word_first <= issue_first;
      word_row <= issue_row;
    end

    // word queue, head at entry 0
    logic         entry_valid [DEPTH];
    logic         entry_token [DEPTH];
    logic [5:0]   entry_vector [DEPTH];
    logic         entry_word [DEPTH];
    logic         entry_first [DEPTH];
    logic         entry_poison [DEPTH];
    logic [9:0]   entry_row [DEPTH];
    logic [255:0] entry_data [DEPTH];
    logic [2:0]   count;

    // The view is the queue with the word now in the word stage behind it,
    // so a step can start in the same cycle the word arrives.
    logic         view_valid [2];
    logic         view_token [2];
    logic [5:0]   view_vector [2];
    logic         view_word [2];
    logic         view_first [2];
    logic         view_poison [2];
    logic [9:0]   view_row [2];
    logic [255:0] view_data [2];
    logic         incoming;

    assign incoming = word_valid || word_token;

    for (genvar i = 0; i < 2; i++) begin : g_view
      always_comb begin
        if (count > 3'(i)) begin
          view_valid[i] = entry_valid[i];
          view_token[i] = entry_token[i];
          view_vector[i] = entry_vector[i];
          view_word[i] = entry_word[i];
          view_first[i] = entry_first[i];
          view_poison[i] = entry_poison[i];
          view_row[i] = entry_row[i];
          view_data[i] = entry_data[i];
        end else begin
          view_valid[i] = count == 3'(i) && incoming;
          view_token[i] = word_token;
          view_vector[i] = word_vector;
          view_word[i] = word_valid;
          view_first[i] = word_first;
          view_poison[i] = word_poison;
          view_row[i] = word_row;
          view_data[i] = word_data;
        end
      end
    end

    // step choice; a token leaves with the step that retires its entry
    logic       next_step_one;
    logic       run_token;
    logic       run_step;
    logic [1:0] step_number;
    logic       pop;

    always_comb begin
      run_token = 1'b0;
      run_step = 1'b0;
      step_number = 2'd0;
      pop = 1'b0;
      if (view_valid[0] && !view_word[0]) begin
        run_token = view_token[0];
        pop = 1'b1;
      end else if (view_valid[0] && !view_first[0]) begin
        run_step = 1'b1;
        run_token = view_token[0];
        step_number = 2'd2;
        pop = 1'b1;
      end else if (view_valid[0] && !next_step_one) begin
        run_step = 1'b1;
        step_number = 2'd0;
      end else if (view_valid[0] && view_valid[1] && view_word[1]) begin
        run_step = 1'b1;
        run_token = view_token[0];
        step_number = 2'd1;
        pop = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        next_step_one <= 1'b0;
      else if (run_step)
        next_step_one <= step_number == 2'd0;
    end

    // queue update: entry i takes entry i + 1 on a pop, the incoming word
    // goes behind the last kept entry
    logic [2:0] kept;
    logic       pop_entry;
    logic       push;

    assign pop_entry = pop && count != 3'd0;
    assign push = incoming && !(count == 3'd0 && pop);
    assign kept = count - 3'(pop_entry);

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else
        count <= kept + 3'(push);
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[i] <= 1'b0;
          entry_token[i] <= 1'b0;
        end else if (push && kept == 3'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_token[i] <= word_token;
          entry_vector[i] <= word_vector;
          entry_word[i] <= word_valid;
          entry_first[i] <= word_first;
          entry_poison[i] <= word_poison;
          entry_row[i] <= word_row;
          entry_data[i] <= word_data;
        end else if (pop_entry && i < DEPTH - 1) begin
          entry_valid[i] <= entry_valid[(i + 1) % DEPTH];
          entry_token[i] <= entry_token[(i + 1) % DEPTH];
          entry_vector[i] <= entry_vector[(i + 1) % DEPTH];
          entry_word[i] <= entry_word[(i + 1) % DEPTH];
          entry_first[i] <= entry_first[(i + 1) % DEPTH];
          entry_poison[i] <= entry_poison[(i + 1) % DEPTH];
          entry_row[i] <= entry_row[(i + 1) % DEPTH];
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
        end
      end
    end

    // The word stage can push while a stream word cannot wait, so MACO
    // reads stop two entries early.
    assign ready = 32'(count) + 32'(word_valid) <= DEPTH - 2;

    // A step can read the weights in the next cycle only if the queue keeps
    // a word or takes one now, or if a word is issued in this cycle; the
    // sequencer issues none in the cycle an LDW takes a first word, which is
    // when it asks. A token alone reads nothing.
    logic words_kept;

    always_comb begin
      words_kept = 1'b0;
      for (int i = 0; i < DEPTH; i++)
        if (count > 3'(i) && entry_word[i] && !(pop_entry && i == 0))
          words_kept = 1'b1;
    end

    assign reads_pending = words_kept || push && word_valid;

    // weight reads for the step, rows of word 0 and word 1 of the burst
    logic [9:0] row_low;
    logic [9:0] row_high;
    logic       read_low;
    logic       read_high;

    assign row_low = view_row[0];
    assign row_high = step_number == 2'd2 ? view_row[0] : view_row[1];
    assign read_low = run_step && step_number != 2'd2;
    assign read_high = run_step && step_number != 2'd0;

    for (genvar bank = 0; bank < 4; bank++) begin : g_read
      assign weight_read_enable[bank] = read_low && row_low[1:0] == 2'(bank) || read_high && row_high[1:0] == 2'(bank);
      assign weight_read_address[8*bank +: 8] = read_low && row_low[1:0] == 2'(bank) ? row_low[9:2] : row_high[9:2];
    end

    // step operand register
    logic [7:0] operand_register [LANES];
    logic [1:0] bank_low;
    logic [1:0] bank_high;
    logic [1:0] step_held;
    logic       step_valid;
    logic       token_held;
    logic [5:0] vector_held;
    logic       poison_held;

    logic [255:0] data_low;
    logic [255:0] data_high;

    assign data_low = view_data[0];
    assign data_high = step_number == 2'd2 ? view_data[0] : view_data[1];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
      localparam int BYTE_ONE = LANES + lane;
      localparam int BYTE_TWO = 2 * LANES + lane;

      always_ff @(posedge clk) begin
        if (run_step) begin
          case (step_number)
            2'd0: operand_register[lane] <= data_low[8*lane +: 8];
            2'd1: operand_register[lane] <= BYTE_ONE < 32 ? data_low[8*(BYTE_ONE % 32) +: 8] : data_high[8*(BYTE_ONE % 32) +: 8];
            default: operand_register[lane] <= data_high[8*(BYTE_TWO % 32) +: 8];
          endcase
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_valid <= 1'b0;
        token_held <= 1'b0;
      end else begin
        step_valid <= run_step;
        token_held <= run_token;
      end
    end

    always_ff @(posedge clk) begin
      bank_low <= row_low[1:0];
      bank_high <= row_high[1:0];
      step_held <= step_number;
      vector_held <= view_vector[0];
      poison_held <= view_poison[0] || step_number == 2'd1 && view_poison[1];
    end

    // weights and lane mapping of the held step
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int BYTE_ZERO = lane;
      localparam int BYTE_ONE = LANES + lane;
      localparam int BYTE_TWO = 2 * LANES + lane;

      always_comb begin
        case (step_held)
          2'd0: begin
            step_weight[lane] = weight_data[256*bank_low + 8*BYTE_ZERO +: 8];
            step_active[lane] = step_valid;
          end
          2'd1: begin
            step_weight[lane] = BYTE_ONE < 32 ? weight_data[256*bank_low + 8*(BYTE_ONE % 32) +: 8] : weight_data[256*bank_high + 8*(BYTE_ONE % 32) +: 8];
            step_active[lane] = step_valid && BYTE_ONE < 64;
          end
          default: begin
            step_weight[lane] = weight_data[256*bank_high + 8*(BYTE_TWO % 32) +: 8];
            step_active[lane] = step_valid && BYTE_TWO < 64;
          end
        endcase
      end

      assign step_operand[lane] = operand_register[lane];
    end

    assign step_rotation = 5'(32'(step_held) * LANES % 32);
    assign step_token = token_held;
    assign step_vector = vector_held;
    assign step_poison = step_valid && poison_held;

  end

  // multiply, first stage: two 8 x 4 partial products a lane
  logic signed [11:0] product_low [LANES];
  logic signed [11:0] product_high [LANES];
  logic [LANES-1:0]   multiply_active;
  logic [4:0]         multiply_rotation;
  logic               multiply_token;
  logic [5:0]         multiply_vector;
  logic               multiply_poison;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiply
    logic signed [7:0] operand;
    logic signed [4:0] weight_low;
    logic signed [3:0] weight_high;

    assign operand = step_operand[lane];
    assign weight_low = {1'b0, step_weight[lane][3:0]};
    assign weight_high = step_weight[lane][7:4];

    always_ff @(posedge clk) begin
      product_low[lane] <= 12'(operand * weight_low);
      product_high[lane] <= 12'(operand * weight_high);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_active <= '0;
      multiply_token <= 1'b0;
      multiply_poison <= 1'b0;
    end else begin
      multiply_active <= step_active;
      multiply_token <= step_token;
      multiply_poison <= step_poison;
    end
  end

  always_ff @(posedge clk) begin
    multiply_rotation <= step_rotation;
    multiply_vector <= step_vector;
  end

  // multiply, second stage: sum and route each lane to its accumulator
  logic signed [15:0] lane_product [LANES];
  logic signed [15:0] product [32];
  logic               product_token;
  logic [5:0]         product_vector;
  logic               product_poison;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    assign lane_product[lane] = multiply_active[lane] ? 16'(product_high[lane]) * 16'sd16 + 16'(product_low[lane]) : 16'sd0;
  end

  for (genvar j = 0; j < 32; j++) begin : g_route
    always_ff @(posedge clk) begin
      product[j] <= '0;
      for (int step = 0; step < STEPS; step++)
        if (multiply_rotation == 5'(step * LANES % 32) && (j - step * LANES % 32 + 32) % 32 < LANES)
          product[j] <= lane_product[(j - step * LANES % 32 + 32) % 32 % LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_token <= 1'b0;
      product_poison <= 1'b0;
    end else begin
      product_token <= multiply_token;
      product_poison <= multiply_poison;
    end
  end

  always_ff @(posedge clk)
    product_vector <= multiply_vector;

  // accumulate; a token stores the sums including its own product and
  // restarts them from zero
  logic               accumulate_enable;
  logic               accumulate_clk;
  logic signed [31:0] accumulator [32];
  logic signed [31:0] sum [32];
  logic               accumulator_poison;
  logic               product_is_live;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_is_live <= 1'b0;
    else
      product_is_live <= multiply_active != '0;
  end

  assign accumulate_enable = !rst_n || product_token || product_is_live;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_enable),
    .gclk        (accumulate_clk)
  );

  always_comb
    for (int j = 0; j < 32; j++)
      sum[j] = accumulator[j] + 32'(product[j]);

  always_ff @(posedge accumulate_clk) begin
    for (int j = 0; j < 32; j++)
      if (!rst_n || product_token)
        accumulator[j] <= '0;
      else
        accumulator[j] <= sum[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || product_token)
      accumulator_poison <= 1'b0;
    else
      accumulator_poison <= accumulator_poison || product_poison;
  end

  // the store register loads the sums in the token's accumulate cycle
  assign store_valid = product_token;
  assign store_vector = product_vector;
  assign store_bad = accumulator_poison || product_poison || poison_weights || poison_operands;

  always_comb
    for (int j = 0; j < 32; j++)
      store_data[32*j +: 32] = sum[j];

endmodule
