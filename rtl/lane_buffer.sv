// Elastic buffer of one byte lane, from the lane strobe into core_clk.
// Every lane edge writes one word and the writer never waits. The core side
// reads one word a cycle whenever the buffer is not empty, passes on the valid
// words once the front is in step, and measures how long the lane has been
// idle. The core side owns the flush, because the strobe stops between bursts.
module lane_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_first,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        resynchronizing,
  output logic        word_valid,
  output logic        word_first,
  output logic [31:0] word_data,
  output logic        idle,
  output logic        in_reset,
  output logic        overrun
);

  logic [33:0] entry [4];

  logic [2:0]  write_pointer;
  logic [2:0]  write_pointer_next;
  logic [2:0]  write_pointer_gray;
  logic        write_active;
  logic [2:0]  write_pointer_gray_synced;
  logic [2:0]  write_pointer_synced;
  logic [2:0]  read_pointer;
  logic [2:0]  fill;
  logic        lane_rst_n_synced;
  logic        core_leaving_reset;
  logic        reset_flush;
  logic        read_enable;
  logic [33:0] read_word;
  logic        valid_read;
  logic        accepting;
  logic [3:0]  idle_cycles;

  // lane side
  // The pointer clears two lane edges after the reset input falls, so that the
  // core sees the in-reset indication before the Gray pointer jumps to zero.
  sync_cell u_write_pointer_reset_sync (
    .clk(lane_clk),
    .d(lane_rst_n),
    .q(write_active)
  );

  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge lane_clk) begin
    if (!write_active) begin
      write_pointer <= 3'd0;
      write_pointer_gray <= 3'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_active) begin
      entry[write_pointer[1:0]] <= {lane_first, lane_valid, lane_data};
    end
  end

  // crossings into the core
  sync_cell #(.WIDTH(3)) u_write_pointer_sync (
    .clk(core_clk),
    .d(write_pointer_gray),
    .q(write_pointer_gray_synced)
  );

  sync_cell u_lane_reset_sync (
    .clk(core_clk),
    .d(lane_rst_n),
    .q(lane_rst_n_synced)
  );

  assign in_reset = !lane_rst_n_synced;

  // read side
  // The entry is selected straight from the synchronized pointer. A register
  // in between costs a core cycle (0.83 ns) and would leave 0.24 ns of the
  // 1.07 ns spare of the three-cycle count (specification, "Elastic buffer
  // margin").
  always_ff @(posedge core_clk) begin
    core_leaving_reset <= !core_rst_n;
  end

  assign reset_flush = !core_rst_n || core_leaving_reset;
  assign write_pointer_synced = {write_pointer_gray_synced[2],
                                 write_pointer_gray_synced[2] ^ write_pointer_gray_synced[1],
                                 ^write_pointer_gray_synced};
  assign fill = write_pointer_synced - read_pointer;
  assign overrun = !reset_flush && !in_reset && fill > 3'd4;
  assign read_enable = !reset_flush && !in_reset && !overrun && fill != 3'd0;
  assign read_word = entry[read_pointer[1:0]];
  assign valid_read = read_enable && read_word[32];

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      read_pointer <= 3'd0;
    end else if (reset_flush || overrun) begin
      read_pointer <= write_pointer_synced;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // resynchronization
  // After the front resynchronizes, a lane starts at its next first word.
  assign word_valid = valid_read && !resynchronizing && (accepting || read_word[33]);
  assign word_first = read_word[33];
  assign word_data = read_word[31:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || resynchronizing) begin
      accepting <= 1'b0;
    end else if (word_valid) begin
      accepting <= 1'b1;
    end
  end

  // idle time in core cycles, since the strobe may stop
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || valid_read) begin
      idle_cycles <= 4'd0;
    end else if (!idle_cycles[3]) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  assign idle = idle_cycles[3] && !valid_read;

endmodule
