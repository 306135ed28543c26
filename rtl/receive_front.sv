// Receive front of nine byte lanes: elastic buffers, deskew and SEC-DED.
// A lane reset, a core reset, an overrun or an unpaired marker puts the front
// out of step. It then discards every word until all nine lanes have been idle
// together for eight core cycles, which only happens in a gap between bursts,
// and each lane starts again at its next first word. The aligned word is
// decoded as four 72-bit beats.
module receive_front (
  input  logic [8:0]   lane_clk,
  input  logic [8:0]   lane_rst_n,
  input  logic [287:0] lane_data,
  input  logic [8:0]   lane_valid,
  input  logic [8:0]   lane_first,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,
  output logic         word_valid,
  output logic         word_first,
  output logic [255:0] word_data,
  output logic         word_poison,
  output logic         front_idle,
  output logic         front_in_reset,
  output logic [2:0]   count_corrected,
  output logic [2:0]   count_uncorrectable,
  output logic         event_overrun,
  output logic         event_unpaired,
  output logic         event_resync
);

  logic [8:0]   buffer_word_valid;
  logic [8:0]   buffer_word_first;
  logic [287:0] buffer_word_data;
  logic [8:0]   lane_idle;
  logic [8:0]   lane_in_reset;
  logic [8:0]   lane_overrun;
  logic         resynchronizing;
  logic         resync_start;
  logic         unpaired;
  logic         aligner_empty;
  logic         aligned_valid;
  logic         aligned_first;
  logic [287:0] aligned_data;
  logic         syndrome_valid;
  logic         syndrome_first;
  logic [3:0]   beat_corrected;
  logic [3:0]   beat_uncorrectable;

  // lane buffers
  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    lane_buffer u_lane_buffer (
      .lane_clk(lane_clk[lane]),
      .lane_rst_n(lane_rst_n[lane]),
      .lane_data(lane_data[32*lane +: 32]),
      .lane_valid(lane_valid[lane]),
      .lane_first(lane_first[lane]),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .resynchronizing(resynchronizing),
      .word_valid(buffer_word_valid[lane]),
      .word_first(buffer_word_first[lane]),
      .word_data(buffer_word_data[32*lane +: 32]),
      .idle(lane_idle[lane]),
      .in_reset(lane_in_reset[lane]),
      .overrun(lane_overrun[lane])
    );
  end

  // resynchronization
  assign resync_start = |lane_in_reset || |lane_overrun || unpaired;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || resync_start) begin
      resynchronizing <= 1'b1;
    end else if (&lane_idle) begin
      resynchronizing <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_resync <= 1'b0;
      event_overrun <= 1'b0;
      event_unpaired <= 1'b0;
      front_in_reset <= 1'b0;
    end else begin
      event_resync <= resync_start && !resynchronizing;
      event_overrun <= |lane_overrun;
      event_unpaired <= unpaired;
      front_in_reset <= |lane_in_reset;
    end
  end

  // deskew
  lane_aligner u_lane_aligner (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .flush(resynchronizing),
    .lane_valid(buffer_word_valid),
    .lane_first(buffer_word_first),
    .lane_data(buffer_word_data),
    .aligned_valid(aligned_valid),
    .aligned_first(aligned_first),
    .aligned_data(aligned_data),
    .empty(aligner_empty),
    .unpaired(unpaired)
  );

  // SEC-DED per beat
  // Beat b is byte b of every lane, with the check byte on lane 8.
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic [71:0] code_word;

    for (genvar lane = 0; lane < 9; lane++) begin : g_byte
      assign code_word[8*lane +: 8] = aligned_data[32*lane + 8*beat +: 8];
    end

    secded_decoder u_secded_decoder (
      .clk(core_clk),
      .code_word(code_word),
      .data(word_data[64*beat +: 64]),
      .corrected(beat_corrected[beat]),
      .uncorrectable(beat_uncorrectable[beat])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_first <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      syndrome_valid <= aligned_valid;
      syndrome_first <= aligned_first;
      word_valid <= syndrome_valid;
      word_first <= syndrome_first;
    end
  end

  // word flags and counts
  assign word_poison = word_valid && |beat_uncorrectable;
  assign count_corrected = word_valid ? 3'(beat_corrected[0]) + 3'(beat_corrected[1])
                                        + 3'(beat_corrected[2]) + 3'(beat_corrected[3]) : 3'd0;
  assign count_uncorrectable = word_valid ? 3'(beat_uncorrectable[0]) + 3'(beat_uncorrectable[1])
                                            + 3'(beat_uncorrectable[2]) + 3'(beat_uncorrectable[3]) : 3'd0;

  // idle for the router's check at REF
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= &lane_idle && aligner_empty && !syndrome_valid && !word_valid;
    end
  end

endmodule
