// Result return from the result buffer to the res_ pins.
//
// On core_clk the head of the result-read FIFO addresses the result macros
// directly, and the macro outputs are encoded into a four-entry return FIFO
// together with the read's tag. On phy_clk the launch stage walks a schedule
// of due reads, sends a result only if the return FIFO head carries its tag,
// answers status reads from the status copy, and fills the launch register,
// which is the last register before res_data and res_valid.
module return_path
  import icefall_pkg::*;
(
  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,
  input  logic         result_read_valid,
  output logic         result_read_ready,
  input  logic [14:0]  result_read_data,
  output logic         buffer_read_valid,
  output logic [5:0]   buffer_read_vector,
  output logic         buffer_read_half,
  input  logic [511:0] buffer_read_data,

  // phy side
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic [6:0]   edge_count,
  input  logic         read_scheduled_valid,
  input  logic         read_scheduled_status,
  input  logic [6:0]   read_scheduled_cycle,
  input  logic         read_scheduled_half,
  input  logic [1:0]   read_scheduled_location,
  output logic         launch_busy,
  input  logic [447:0] status_copy,
  input  logic [5:0]   read_latency,
  input  logic         clear_toggle,
  input  logic         config_update,
  output logic [287:0] res_data,
  output logic [1:0]   res_valid
);

  localparam int SCHEDULE_DEPTH = 16;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // return FIFO storage, written on core_clk and read on phy_clk
  logic [7:0]   return_entry_tag [4];
  logic [575:0] return_entry_data [4];

  // resets across
  logic core_rst_n_synced;
  logic phy_rst_n_synced;
  logic write_active;

  sync_cell u_core_reset_to_phy (
    .clk (phy_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  sync_cell u_phy_reset_to_core (
    .clk (core_clk),
    .d   (phy_rst_n),
    .q   (phy_rst_n_synced)
  );

  // The write pointer is cleared two core edges after the core reset falls,
  // so that the phy side sees the in-reset indication before the jump.
  sync_cell u_write_active_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (write_active)
  );

  // core side: macro read
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_pointer_gray;
  logic [2:0] read_pointer_gray;
  logic [2:0] read_pointer_gray_synced;
  logic       write_full;
  logic       write_accept;
  logic       data_pending;
  logic [1:0] data_address;

  sync_cell #(.WIDTH(3)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_gray_synced)
  );

  assign write_full = write_pointer_gray == {~read_pointer_gray_synced[2:1], read_pointer_gray_synced[0]};
  // The macro read takes a registered copy of the core reset, so that an
  // asserting reset cannot move the result macros' controls or their clock
  // gates' enables between edges. The macros may then read at the first edge
  // in reset, but the read is taken only outside reset.
  logic core_running;

  always_ff @(posedge core_clk)
    core_running <= core_rst_n;

  assign result_read_ready = write_active && core_running && phy_rst_n_synced && !write_full;
  assign write_accept = result_read_valid && result_read_ready && core_rst_n;
  assign write_pointer_next = write_pointer + 3'd1;

  assign buffer_read_valid = result_read_valid && result_read_ready;
  assign buffer_read_vector = result_read_data[6:1];
  assign buffer_read_half = result_read_data[0];

  // core side: return FIFO write
  // The pointer and tag are written with the macro read and the encoded data
  // one core cycle later, which saves a cycle on the result path. The phy side
  // reads an entry no earlier than two phy cycles (2.5 ns) after the pointer
  // reaches its first sync stage, and the data is written one core cycle
  // (0.833 ns) after the pointer and bounded by a 1.0 ns max delay, so it is
  // always in place.
  always_ff @(posedge core_clk) begin
    if (!write_active) begin
      write_pointer <= 3'd0;
      write_pointer_gray <= 3'd0;
      data_pending <= 1'b0;
    end else begin
      data_pending <= write_accept;
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    data_address <= write_pointer[1:0];
    if (write_accept) begin
      return_entry_tag[write_pointer[1:0]] <= result_read_data[14:7];
    end
  end

  // encode
  logic [575:0] encoded_data;

  for (genvar beat = 0; beat < 8; beat++) begin : g_result_encoder
    secded_encoder u_encoder (
      .data      (buffer_read_data[64*beat +: 64]),
      .code_word (encoded_data[72*beat +: 72])
    );
  end

  // Each entry has its own clock gate, so the 576 bits of the three idle
  // entries take no clock.
  for (genvar entry = 0; entry < 4; entry++) begin : g_return_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (data_pending && data_address == 2'(entry)),
      .test_enable (scan_enable),
      .gclk        (entry_clk)
    );

    logic [575:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= encoded_data;
    end

    assign return_entry_data[entry] = entry_data;
  end

  // phy side: return FIFO read
  logic [2:0]   write_pointer_gray_synced;
  logic [2:0]   read_pointer;
  logic [2:0]   read_pointer_next;
  logic         leaving_reset;
  logic         read_flush;
  logic         head_valid;
  logic [7:0]   head_tag;
  logic [575:0] head_data;
  logic         head_past;
  logic [6:0]   head_age;
  logic         read_advance;

  sync_cell #(.WIDTH(3)) u_write_pointer_sync (
    .clk (phy_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_synced)
  );

  always_ff @(posedge phy_clk) begin
    leaving_reset <= !phy_rst_n;
  end

  assign read_flush = !phy_rst_n || leaving_reset || !core_rst_n_synced;
  assign head_valid = !read_flush && read_pointer_gray != write_pointer_gray_synced;
  assign head_tag = return_entry_tag[read_pointer[1:0]];
  assign head_data = return_entry_data[read_pointer[1:0]];
  assign read_pointer_next = read_pointer + 3'd1;

  // The tag holds the launch cycle modulo 128. Reads are scheduled at most
  // 29 cycles ahead, so an age of 1 to 63 means the launch edge has passed.
  assign head_age = edge_count - head_tag[7:1];
  assign head_past = head_age != 7'd0 && !head_age[6];

  always_ff @(posedge phy_clk) begin
    if (!core_rst_n_synced) begin
      read_pointer <= 3'd0;
      read_pointer_gray <= 3'd0;
    end else if (read_flush) begin
      read_pointer <= gray_to_binary(write_pointer_gray_synced);
      read_pointer_gray <= write_pointer_gray_synced;
    end else if (read_advance) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // launch schedule
  logic       schedule_status [SCHEDULE_DEPTH];
  logic [6:0] schedule_cycle [SCHEDULE_DEPTH];
  logic       schedule_half [SCHEDULE_DEPTH];
  logic [1:0] schedule_location [SCHEDULE_DEPTH];
  logic [4:0] schedule_write_pointer;
  logic [4:0] schedule_read_pointer;
  logic       schedule_empty;
  logic       schedule_full;
  logic       due_status;
  logic       due_half;
  logic [1:0] due_location;
  logic [6:0] due_age;
  logic       due_now;
  logic       due_missed;

  assign schedule_empty = schedule_write_pointer == schedule_read_pointer;
  assign schedule_full = schedule_write_pointer == {!schedule_read_pointer[4], schedule_read_pointer[3:0]};
  assign due_status = schedule_status[schedule_read_pointer[3:0]];
  assign due_half = schedule_half[schedule_read_pointer[3:0]];
  assign due_location = schedule_location[schedule_read_pointer[3:0]];
  assign due_now = !schedule_empty && schedule_cycle[schedule_read_pointer[3:0]] == edge_count;
  assign due_age = edge_count - schedule_cycle[schedule_read_pointer[3:0]];
  assign due_missed = !schedule_empty && due_age != 7'd0 && !due_age[6];

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      schedule_write_pointer <= 5'd0;
      schedule_read_pointer <= 5'd0;
    end else begin
      if (read_scheduled_valid && !schedule_full) begin
        schedule_write_pointer <= schedule_write_pointer + 5'd1;
      end
      if (due_now || due_missed) begin
        schedule_read_pointer <= schedule_read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge phy_clk) begin
    if (read_scheduled_valid && !schedule_full) begin
      schedule_status[schedule_write_pointer[3:0]] <= read_scheduled_status;
      schedule_cycle[schedule_write_pointer[3:0]] <= read_scheduled_cycle;
      schedule_half[schedule_write_pointer[3:0]] <= read_scheduled_half;
      schedule_location[schedule_write_pointer[3:0]] <= read_scheduled_location;
    end
  end

  // late flag and counter
  // Clear arrives as a toggle in the configuration copy. The first copy after
  // a core or phy reset only sets the reference, because a core reset also
  // resets the toggle and that is no clear command.
  logic        result_late;
  logic [15:0] late_results;
  logic        late_event;
  logic        clear_reference;
  logic        clear_reference_valid;
  logic        clear_event;

  assign clear_event = config_update && clear_reference_valid && clear_toggle != clear_reference;

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n || !core_rst_n_synced) begin
      clear_reference_valid <= 1'b0;
    end else if (config_update) begin
      clear_reference_valid <= 1'b1;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (config_update) begin
      clear_reference <= clear_toggle;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      result_late <= 1'b0;
      late_results <= 16'd0;
    end else if (clear_event) begin
      result_late <= late_event;
      late_results <= {15'd0, late_event};
    end else if (late_event) begin
      result_late <= 1'b1;
      late_results <= late_results + 16'd1;
    end
  end

  // status words
  logic [63:0]  status_word [8];
  logic [575:0] status_code;

  always_comb begin
    for (int word = 0; word < 7; word++) begin
      status_word[word] = status_copy[64*word +: 64];
    end
    status_word[0][14] = result_late;
    status_word[0][29:24] = read_latency;
    status_word[6][63:48] = late_results;
    status_word[7] = 64'd0;
  end

  for (genvar beat = 0; beat < 8; beat++) begin : g_status_encoder
    secded_encoder u_encoder (
      .data      (status_word[beat]),
      .code_word (status_code[72*beat +: 72])
    );
  end

  // launch stage
  // A burst takes four CK slots. It starts in slot 0 (pairs of beats 0,1 then
  // 2,3 in the first cycle, 4,5 and 6,7 in the second) or in slot 1 (pair 0 in
  // the first cycle, pairs 1 and 2 in the second, pair 3 in slot 0 of the
  // third, from the carry register). burst_pair is the pair that goes into
  // slot 0 of the coming cycle.
  logic         burst_active;
  logic [1:0]   burst_pair;
  logic         burst_status;
  logic         burst_blank;
  logic         burst_late;
  logic [143:0] carry_pair;

  logic         continuing;
  logic         finishing;
  logic         start_allowed;
  logic         start;
  logic         start_present;
  logic         start_blank;
  logic         burst_uses_head;
  logic         source_status;
  logic         source_blank;
  logic [575:0] source_data;
  logic [143:0] source_pair [4];

  logic [1:0]   launch_valid;
  logic [143:0] launch_pair [2];

  assign continuing = burst_active && burst_pair != 2'd3;
  assign finishing = burst_active && burst_pair == 2'd3;

  // A read whose first slot is still taken by the previous burst (closer than
  // 4 CK, which DDR4 forbids) is not started and counts as late.
  assign start_allowed = !continuing && !(finishing && !due_half);
  assign start = due_now && start_allowed;
  assign start_present = due_status || (head_valid && head_tag == {edge_count, due_half});
  assign start_blank = due_status && due_location != 2'd0;

  assign late_event = !due_status && (due_missed || (due_now && (!start_allowed || !start_present)));

  assign burst_uses_head = continuing && !burst_status && !burst_late;
  assign read_advance = head_valid && (burst_uses_head || head_past);

  assign source_status = continuing ? burst_status : due_status;
  assign source_blank = continuing ? burst_blank : start_blank;
  assign source_data = source_blank ? 576'd0 : source_status ? status_code : head_data;

  for (genvar pair = 0; pair < 4; pair++) begin : g_source_pair
    assign source_pair[pair] = source_data[144*pair +: 144];
  end

  always_comb begin
    launch_valid = 2'b00;
    launch_pair[0] = source_pair[0];
    launch_pair[1] = source_pair[1];
    if (continuing) begin
      // A core reset that reaches this side between the cycles of a burst
      // flushes the head, but the read pointer keeps the burst's entry until
      // its last cycle, so the burst finishes as it started.
      launch_valid[0] = !burst_late;
      launch_valid[1] = !burst_late;
      launch_pair[0] = source_pair[burst_pair];
      launch_pair[1] = source_pair[burst_pair + 2'd1];
    end else begin
      if (finishing) begin
        launch_valid[0] = !burst_late;
        launch_pair[0] = carry_pair;
      end
      if (start) begin
        if (due_half) begin
          launch_valid[1] = start_present;
          launch_pair[1] = source_pair[0];
        end else begin
          launch_valid = {start_present, start_present};
        end
      end
    end
  end

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      burst_active <= 1'b0;
      burst_pair <= 2'd0;
    end else if (continuing) begin
      burst_active <= burst_pair == 2'd1;
      burst_pair <= 2'd3;
    end else if (start) begin
      burst_active <= 1'b1;
      burst_pair <= due_half ? 2'd1 : 2'd2;
    end else begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (start) begin
      burst_status <= due_status;
      burst_blank <= start_blank;
      burst_late <= !start_present;
    end
    if (continuing) begin
      carry_pair <= source_pair[3];
    end
  end

  assign launch_busy = !schedule_empty || burst_active;

  // launch register
  // The data bits load every cycle, so that only res_valid waits for the due
  // and tag checks.
  logic [71:0] launch_beat [4];

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      res_valid <= 2'b00;
    end else begin
      res_valid <= launch_valid;
    end
  end

  always_ff @(posedge phy_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      launch_beat[2*slot] <= launch_pair[slot][71:0];
      launch_beat[2*slot+1] <= launch_pair[slot][143:72];
    end
  end

  // pin order: byte lane L of beat b at [32L+8b+7:32L+8b], lane 8 the check byte
  for (genvar lane = 0; lane < 9; lane++) begin : g_res_lane
    for (genvar beat = 0; beat < 4; beat++) begin : g_res_beat
      assign res_data[32*lane + 8*beat +: 8] = launch_beat[beat][8*lane +: 8];
    end
  end

endmodule
