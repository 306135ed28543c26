// Deskew of the nine lanes of a front.
// Each lane's accepted words wait in a four-word queue, and one word leaves
// from every queue at once when all nine hold one and their heads agree on
// the first marker. Heads that disagree, a queue that overflows, or a lane
// that waits more than six cycles for its partners count as an unpaired
// marker: the queues are emptied and the front resynchronizes.
module lane_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         flush,
  input  logic [8:0]   lane_valid,
  input  logic [8:0]   lane_first,
  input  logic [287:0] lane_data,
  output logic         aligned_valid,
  output logic         aligned_first,
  output logic [287:0] aligned_data,
  output logic         empty,
  output logic         unpaired
);

  logic [32:0] queue_word [9][4];
  logic [2:0]  write_pointer [9];
  logic [2:0]  read_pointer [9];
  logic [2:0]  fill [9];
  logic [8:0]  present;
  logic [8:0]  full;
  logic [8:0]  head_first;
  logic [287:0] head_data;
  logic        all_present;
  logic        any_present;
  logic        heads_agree;
  logic        pop;
  logic        overflow;
  logic        timeout;
  logic        clear;
  logic [2:0]  wait_cycles;

  // queue state
  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      fill[lane] = write_pointer[lane] - read_pointer[lane];
      present[lane] = fill[lane] != 3'd0;
      full[lane] = fill[lane][2];
      head_first[lane] = queue_word[lane][read_pointer[lane][1:0]][32];
      head_data[32*lane +: 32] = queue_word[lane][read_pointer[lane][1:0]][31:0];
    end
  end

  assign all_present = &present;
  assign any_present = |present;
  assign heads_agree = &head_first || !(|head_first);
  assign pop = all_present && heads_agree;
  assign overflow = |(full & lane_valid) && !pop;
  assign timeout = wait_cycles == 3'd7;
  assign unpaired = (all_present && !heads_agree) || overflow || timeout;
  assign clear = flush || unpaired;

  // queues
  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        write_pointer[lane] <= 3'd0;
        read_pointer[lane] <= 3'd0;
      end else begin
        if (lane_valid[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 3'd1;
        end
        if (pop) begin
          read_pointer[lane] <= read_pointer[lane] + 3'd1;
        end
      end
    end

    // Each queue entry has its own clock gate, opened by the write to it.
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (lane_valid[lane] && write_pointer[lane][1:0] == 2'(entry)),
        .test_enable (scan_enable),
        .gclk        (entry_clk)
      );

      logic [32:0] entry_word;

      always_ff @(posedge entry_clk) begin
        entry_word <= {lane_first[lane], lane_data[32*lane +: 32]};
      end

      assign queue_word[lane][entry] = entry_word;
    end
  end

  // partner wait
  always_ff @(posedge clk) begin
    if (!rst_n || clear || pop || !any_present) begin
      wait_cycles <= 3'd0;
    end else begin
      wait_cycles <= wait_cycles + 3'd1;
    end
  end

  // aligned word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
    end else begin
      aligned_valid <= pop && !flush;
      aligned_first <= pop && !flush && &head_first;
    end
  end

  always_ff @(posedge clk) begin
    aligned_data <= head_data;
  end

  assign empty = !any_present && !aligned_valid;

endmodule
