// Ping-pong instruction buffer with its burst writer.
//
// Each half is one 256x64 macro. An instruction burst is collected into a
// burst buffer and written eight instructions in eight cycles. A burst that
// arrives during a write, targets the running half or is poisoned is not
// written, and its half is marked bad until a clean write of its burst 0.
// The writer tells the sequencer which half it is collecting or writing, and
// a start of that half waits for the write to end.
module instruction_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // instruction bursts from the router
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_poison,
  input  logic [6:0]   word_index,
  input  logic [255:0] word_data,

  // sequencer
  input  logic         running,
  input  logic         running_half,
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  output logic [63:0]  read_data,
  output logic [1:0]   half_bad,
  output logic         writer_busy,
  output logic         writer_half,

  // status events
  output logic         event_instr_dropped,
  output logic         event_poison_instr
);

  // burst collection
  logic       collecting;
  logic       writing;
  logic [2:0] write_word;
  logic       burst_poison;
  logic       burst_half;
  logic [4:0] burst_slot;
  logic       burst_start;
  logic       burst_busy;
  logic       burst_end;
  logic       burst_clean;
  logic       running_conflict;

  assign burst_start = word_valid && word_first && !collecting && !writing;
  assign burst_busy = word_valid && word_first && (collecting || writing);
  assign burst_end = word_valid && !word_first && collecting;
  assign running_conflict = running && running_half == burst_half;
  assign burst_clean = !(burst_poison || word_poison || running_conflict);

  assign writer_busy = collecting || writing;
  assign writer_half = burst_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      writing <= 1'b0;
      write_word <= '0;
      burst_poison <= 1'b0;
      burst_half <= 1'b0;
      burst_slot <= '0;
    end else begin
      if (burst_start) begin
        collecting <= 1'b1;
        burst_poison <= word_poison;
        burst_half <= word_index[5];
        burst_slot <= word_index[4:0];
      end else if (burst_end) begin
        collecting <= 1'b0;
        writing <= burst_clean;
        write_word <= '0;
      end else if (writing) begin
        write_word <= write_word + 3'd1;
        writing <= write_word != 3'd7;
      end
    end
  end

  // burst buffer, gated because it loads twice a burst
  logic         buffer_enable;
  logic         buffer_clk;
  logic [511:0] burst;

  assign buffer_enable = burst_start || burst_end;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_enable),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (burst_start)
      burst[255:0] <= word_data;
    if (burst_end)
      burst[511:256] <= word_data;
  end

  // bad marks
  logic mark_bad;
  logic clear_mark;

  assign mark_bad = burst_end && !burst_clean;
  assign clear_mark = burst_end && burst_clean && burst_slot == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      half_bad <= '0;
    else
      for (int h = 0; h < 2; h++)
        if (mark_bad && burst_half == 1'(h) || burst_busy && word_index[5] == 1'(h))
          half_bad[h] <= 1'b1;
        else if (clear_mark && burst_half == 1'(h))
          half_bad[h] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_instr_dropped <= 1'b0;
      event_poison_instr <= 1'b0;
    end else begin
      event_instr_dropped <= burst_busy || burst_end && running_conflict && !(burst_poison || word_poison);
      event_poison_instr <= burst_end && (burst_poison || word_poison);
    end
  end

  // macros, one per half
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] half_rdata [2];
  logic        read_half_q;

  assign write_enable = writing;
  assign write_address = {burst_slot, write_word};
  assign write_data = burst[64*write_word +: 64];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_write;
    logic half_read;

    assign half_write = write_enable && burst_half == 1'(h);
    assign half_read = read_valid && read_half == 1'(h);

    sram_256x64 u_macro (
      .clk   (clk),
      .ce    (half_write || half_read),
      .we    (half_write),
      .addr  (half_write ? write_address : read_address),
      .wdata (write_data),
      .rdata (half_rdata[h])
    );
  end

  always_ff @(posedge clk)
    read_half_q <= read_half;

  assign read_data = half_rdata[read_half_q];

endmodule
