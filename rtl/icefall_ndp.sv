// Icefall-NDP near-data processing engine.
// Two receive fronts bring the host write data and the DRAM read data into
// core_clk, and the command decoder on phy_clk sends a descriptor for every
// access across an asynchronous FIFO. The burst router pairs bursts with
// descriptors in order and feeds the sequencer, buffers and MAC array. Result
// and status reads leave through the return path on phy_clk.
module icefall_ndp #(
  parameter int LANES = 32
) (
  input  logic         host_lane0_clk,
  input  logic [31:0]  host_lane0_data,
  input  logic         host_lane0_valid,
  input  logic         host_lane0_first,
  input  logic         host_lane1_clk,
  input  logic [31:0]  host_lane1_data,
  input  logic         host_lane1_valid,
  input  logic         host_lane1_first,
  input  logic         host_lane2_clk,
  input  logic [31:0]  host_lane2_data,
  input  logic         host_lane2_valid,
  input  logic         host_lane2_first,
  input  logic         host_lane3_clk,
  input  logic [31:0]  host_lane3_data,
  input  logic         host_lane3_valid,
  input  logic         host_lane3_first,
  input  logic         host_lane4_clk,
  input  logic [31:0]  host_lane4_data,
  input  logic         host_lane4_valid,
  input  logic         host_lane4_first,
  input  logic         host_lane5_clk,
  input  logic [31:0]  host_lane5_data,
  input  logic         host_lane5_valid,
  input  logic         host_lane5_first,
  input  logic         host_lane6_clk,
  input  logic [31:0]  host_lane6_data,
  input  logic         host_lane6_valid,
  input  logic         host_lane6_first,
  input  logic         host_lane7_clk,
  input  logic [31:0]  host_lane7_data,
  input  logic         host_lane7_valid,
  input  logic         host_lane7_first,
  input  logic         host_lane8_clk,
  input  logic [31:0]  host_lane8_data,
  input  logic         host_lane8_valid,
  input  logic         host_lane8_first,

  input  logic         dram_lane0_clk,
  input  logic [31:0]  dram_lane0_data,
  input  logic         dram_lane0_valid,
  input  logic         dram_lane0_first,
  input  logic         dram_lane1_clk,
  input  logic [31:0]  dram_lane1_data,
  input  logic         dram_lane1_valid,
  input  logic         dram_lane1_first,
  input  logic         dram_lane2_clk,
  input  logic [31:0]  dram_lane2_data,
  input  logic         dram_lane2_valid,
  input  logic         dram_lane2_first,
  input  logic         dram_lane3_clk,
  input  logic [31:0]  dram_lane3_data,
  input  logic         dram_lane3_valid,
  input  logic         dram_lane3_first,
  input  logic         dram_lane4_clk,
  input  logic [31:0]  dram_lane4_data,
  input  logic         dram_lane4_valid,
  input  logic         dram_lane4_first,
  input  logic         dram_lane5_clk,
  input  logic [31:0]  dram_lane5_data,
  input  logic         dram_lane5_valid,
  input  logic         dram_lane5_first,
  input  logic         dram_lane6_clk,
  input  logic [31:0]  dram_lane6_data,
  input  logic         dram_lane6_valid,
  input  logic         dram_lane6_first,
  input  logic         dram_lane7_clk,
  input  logic [31:0]  dram_lane7_data,
  input  logic         dram_lane7_valid,
  input  logic         dram_lane7_first,
  input  logic         dram_lane8_clk,
  input  logic [31:0]  dram_lane8_data,
  input  logic         dram_lane8_valid,
  input  logic         dram_lane8_first,

  input  logic [1:0]   cmd_cs_n,
  input  logic [1:0]   cmd_act_n,
  input  logic [3:0]   cmd_bg,
  input  logic [3:0]   cmd_ba,
  input  logic [35:0]  cmd_addr,
  output logic [287:0] res_data,
  output logic [1:0]   res_valid,

  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic         host_rst_n,
  input  logic         dram_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import icefall_pkg::*;

  logic         core_clock;
  logic         core_reset_n;
  logic         phy_clock;
  logic         phy_reset_n;
  logic [8:0]   host_lane_clk;
  logic [287:0] host_lane_data;
  logic [8:0]   host_lane_valid;
  logic [8:0]   host_lane_first;
  logic [8:0]   host_lane_clock;
  logic [8:0]   host_lane_reset_n;
  logic [8:0]   dram_lane_clk;
  logic [287:0] dram_lane_data;
  logic [8:0]   dram_lane_valid;
  logic [8:0]   dram_lane_first;
  logic [8:0]   dram_lane_clock;
  logic [8:0]   dram_lane_reset_n;

  // receive fronts
  logic         host_word_valid;
  logic         host_word_first;
  logic [255:0] host_word_data;
  logic         host_word_poison;
  logic         host_front_idle;
  logic         host_front_in_reset;
  logic [2:0]   host_count_corrected;
  logic [2:0]   host_count_uncorrectable;
  logic         host_event_overrun;
  logic         host_event_unpaired;
  logic         host_event_resync;
  logic         dram_word_valid;
  logic         dram_word_first;
  logic [255:0] dram_word_data;
  logic         dram_word_poison;
  logic         dram_front_idle;
  logic         dram_front_in_reset;
  logic [2:0]   dram_count_corrected;
  logic [2:0]   dram_count_uncorrectable;
  logic         dram_event_overrun;
  logic         dram_event_unpaired;
  logic         dram_event_resync;

  // phy_clk side
  logic         decoder_descriptor_valid;
  logic         decoder_descriptor_ready;
  logic [DESCRIPTOR_WIDTH-1:0] decoder_descriptor_data;
  logic         decoder_result_read_valid;
  logic [14:0]  decoder_result_read_data;
  logic [6:0]   edge_count;
  logic         read_scheduled_valid;
  logic         read_scheduled_status;
  logic [6:0]   read_scheduled_cycle;
  logic         read_scheduled_half;
  logic [1:0]   read_scheduled_location;
  logic [5:0]   applied_read_latency;
  logic         launch_busy;
  logic [121:0] config_copy;
  logic         config_copy_update;
  logic [447:0] status_copy;

  // core side of the FIFOs
  logic         descriptor_valid;
  logic         descriptor_ready;
  logic [DESCRIPTOR_WIDTH-1:0] descriptor_data;
  logic         descriptor_partner_in_reset;
  logic         result_read_valid;
  logic         result_read_ready;
  logic [14:0]  result_read_data;

  // router outputs
  logic         config_word_valid;
  logic         instr_word_valid;
  logic         operand_word_valid;
  logic         write_word_first;
  logic         write_word_poison;
  logic [6:0]   write_word_index;
  logic [255:0] write_word_data;
  logic         stream_next_valid;
  logic         stream_next_first;
  logic         stream_word_valid;
  logic         stream_word_poison;
  logic [255:0] stream_word_data;
  logic         router_resync;
  logic         router_event_resync;
  logic         event_ref_mismatch;
  logic [1:0]   bursts_dropped;
  logic [5:0]   descriptors_dropped;

  // configuration
  logic [121:0] config_mirror_data;
  logic         start_valid;
  logic         start_half;
  logic         clear_valid;
  logic         event_config_dropped;
  logic         event_poison_config;
  logic         event_rl_rejected;

  // sequencer and buffers
  logic         fetch_valid;
  logic         fetch_half;
  logic [7:0]   fetch_address;
  logic [63:0]  fetch_data;
  logic [1:0]   half_bad;
  logic         writer_busy;
  logic         writer_half;
  logic         event_instr_dropped;
  logic         event_poison_instr;
  logic         operand_read_valid;
  logic [7:0]   operand_read_row;
  logic [255:0] operand_read_data;
  logic         weight_write_valid;
  logic [9:0]   weight_write_row;
  logic [3:0]   weight_read_enable;
  logic [31:0]  weight_read_address;
  logic [1023:0] weight_read_data;
  logic         mac_issue_valid;
  logic         mac_issue_source;
  logic         mac_issue_first;
  logic [9:0]   mac_issue_row;
  logic         mac_token_valid;
  logic [5:0]   mac_token_vector;
  logic         mac_ready;
  logic         mac_reads_pending;
  logic         store_written;
  logic         store_valid;
  logic [5:0]   store_vector;
  logic         store_bad;
  logic [1023:0] store_data;
  logic         buffer_read_valid;
  logic [5:0]   buffer_read_vector;
  logic         buffer_read_half;
  logic [511:0] buffer_read_data;

  // status
  logic         running;
  logic         running_half;
  logic         done;
  logic [7:0]   program_counter;
  logic [31:0]  last_cycles;
  logic [31:0]  last_bursts;
  logic         event_start_refused;
  logic         event_stream_dropped;
  logic         event_poison_weights;
  logic         poison_weights;
  logic         poison_operands;
  logic [447:0] status_words;

  // host lane pins
  assign host_lane_clk[0] = host_lane0_clk;
  assign host_lane_clk[1] = host_lane1_clk;
  assign host_lane_clk[2] = host_lane2_clk;
  assign host_lane_clk[3] = host_lane3_clk;
  assign host_lane_clk[4] = host_lane4_clk;
  assign host_lane_clk[5] = host_lane5_clk;
  assign host_lane_clk[6] = host_lane6_clk;
  assign host_lane_clk[7] = host_lane7_clk;
  assign host_lane_clk[8] = host_lane8_clk;
  assign host_lane_data[31:0] = host_lane0_data;
  assign host_lane_data[63:32] = host_lane1_data;
  assign host_lane_data[95:64] = host_lane2_data;
  assign host_lane_data[127:96] = host_lane3_data;
  assign host_lane_data[159:128] = host_lane4_data;
  assign host_lane_data[191:160] = host_lane5_data;
  assign host_lane_data[223:192] = host_lane6_data;
  assign host_lane_data[255:224] = host_lane7_data;
  assign host_lane_data[287:256] = host_lane8_data;
  assign host_lane_valid[0] = host_lane0_valid;
  assign host_lane_valid[1] = host_lane1_valid;
  assign host_lane_valid[2] = host_lane2_valid;
  assign host_lane_valid[3] = host_lane3_valid;
  assign host_lane_valid[4] = host_lane4_valid;
  assign host_lane_valid[5] = host_lane5_valid;
  assign host_lane_valid[6] = host_lane6_valid;
  assign host_lane_valid[7] = host_lane7_valid;
  assign host_lane_valid[8] = host_lane8_valid;
  assign host_lane_first[0] = host_lane0_first;
  assign host_lane_first[1] = host_lane1_first;
  assign host_lane_first[2] = host_lane2_first;
  assign host_lane_first[3] = host_lane3_first;
  assign host_lane_first[4] = host_lane4_first;
  assign host_lane_first[5] = host_lane5_first;
  assign host_lane_first[6] = host_lane6_first;
  assign host_lane_first[7] = host_lane7_first;
  assign host_lane_first[8] = host_lane8_first;

  // dram lane pins
  assign dram_lane_clk[0] = dram_lane0_clk;
  assign dram_lane_clk[1] = dram_lane1_clk;
  assign dram_lane_clk[2] = dram_lane2_clk;
  assign dram_lane_clk[3] = dram_lane3_clk;
  assign dram_lane_clk[4] = dram_lane4_clk;
  assign dram_lane_clk[5] = dram_lane5_clk;
  assign dram_lane_clk[6] = dram_lane6_clk;
  assign dram_lane_clk[7] = dram_lane7_clk;
  assign dram_lane_clk[8] = dram_lane8_clk;
  assign dram_lane_data[31:0] = dram_lane0_data;
  assign dram_lane_data[63:32] = dram_lane1_data;
  assign dram_lane_data[95:64] = dram_lane2_data;
  assign dram_lane_data[127:96] = dram_lane3_data;
  assign dram_lane_data[159:128] = dram_lane4_data;
  assign dram_lane_data[191:160] = dram_lane5_data;
  assign dram_lane_data[223:192] = dram_lane6_data;
  assign dram_lane_data[255:224] = dram_lane7_data;
  assign dram_lane_data[287:256] = dram_lane8_data;
  assign dram_lane_valid[0] = dram_lane0_valid;
  assign dram_lane_valid[1] = dram_lane1_valid;
  assign dram_lane_valid[2] = dram_lane2_valid;
  assign dram_lane_valid[3] = dram_lane3_valid;
  assign dram_lane_valid[4] = dram_lane4_valid;
  assign dram_lane_valid[5] = dram_lane5_valid;
  assign dram_lane_valid[6] = dram_lane6_valid;
  assign dram_lane_valid[7] = dram_lane7_valid;
  assign dram_lane_valid[8] = dram_lane8_valid;
  assign dram_lane_first[0] = dram_lane0_first;
  assign dram_lane_first[1] = dram_lane1_first;
  assign dram_lane_first[2] = dram_lane2_first;
  assign dram_lane_first[3] = dram_lane3_first;
  assign dram_lane_first[4] = dram_lane4_first;
  assign dram_lane_first[5] = dram_lane5_first;
  assign dram_lane_first[6] = dram_lane6_first;
  assign dram_lane_first[7] = dram_lane7_first;
  assign dram_lane_first[8] = dram_lane8_first;

  // core and phy clocks and resets
  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_phy_clock_mux (
    .clk_func(phy_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(phy_clock)
  );

  // The core clock runs through a core reset, and no partner needs the
  // core's in-reset indication before a core edge, so the core reset
  // asserts on core_clock.
  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset_sync (
    .clk(core_clock),
    .rst_async_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_phy_reset_sync (
    .clk(phy_clock),
    .rst_async_n(phy_rst_n),
    .test_mode(test_mode),
    .rst_n(phy_reset_n)
  );

  // lane clocks and resets
  for (genvar lane = 0; lane < 9; lane++) begin : g_host_lane
    clock_mux u_clock_mux (
      .clk_func(host_lane_clk[lane]),
      .clk_scan(scan_clk),
      .test_mode(test_mode),
      .clk_out(host_lane_clock[lane])
    );

    reset_sync u_reset_sync (
      .clk(host_lane_clock[lane]),
      .rst_async_n(host_rst_n),
      .test_mode(test_mode),
      .rst_n(host_lane_reset_n[lane])
    );
  end

  for (genvar lane = 0; lane < 9; lane++) begin : g_dram_lane
    clock_mux u_clock_mux (
      .clk_func(dram_lane_clk[lane]),
      .clk_scan(scan_clk),
      .test_mode(test_mode),
      .clk_out(dram_lane_clock[lane])
    );

    reset_sync u_reset_sync (
      .clk(dram_lane_clock[lane]),
      .rst_async_n(dram_rst_n),
      .test_mode(test_mode),
      .rst_n(dram_lane_reset_n[lane])
    );
  end

  // receive fronts
  receive_front u_host_front (
    .lane_clk(host_lane_clock),
    .lane_rst_n(host_lane_reset_n),
    .lane_data(host_lane_data),
    .lane_valid(host_lane_valid),
    .lane_first(host_lane_first),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .scan_enable(scan_en),
    .word_valid(host_word_valid),
    .word_first(host_word_first),
    .word_data(host_word_data),
    .word_poison(host_word_poison),
    .front_idle(host_front_idle),
    .front_in_reset(host_front_in_reset),
    .count_corrected(host_count_corrected),
    .count_uncorrectable(host_count_uncorrectable),
    .event_overrun(host_event_overrun),
    .event_unpaired(host_event_unpaired),
    .event_resync(host_event_resync)
  );

  receive_front u_dram_front (
    .lane_clk(dram_lane_clock),
    .lane_rst_n(dram_lane_reset_n),
    .lane_data(dram_lane_data),
    .lane_valid(dram_lane_valid),
    .lane_first(dram_lane_first),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .scan_enable(scan_en),
    .word_valid(dram_word_valid),
    .word_first(dram_word_first),
    .word_data(dram_word_data),
    .word_poison(dram_word_poison),
    .front_idle(dram_front_idle),
    .front_in_reset(dram_front_in_reset),
    .count_corrected(dram_count_corrected),
    .count_uncorrectable(dram_count_uncorrectable),
    .event_overrun(dram_event_overrun),
    .event_unpaired(dram_event_unpaired),
    .event_resync(dram_event_resync)
  );

  // command capture and decode
  command_decoder u_command_decoder (
    .clk(phy_clock),
    .rst_n(phy_reset_n),
    .cmd_cs_n(cmd_cs_n),
    .cmd_act_n(cmd_act_n),
    .cmd_bg(cmd_bg),
    .cmd_ba(cmd_ba),
    .cmd_addr(cmd_addr),
    .copy_window_map(config_copy[114:0]),
    .copy_read_latency(config_copy[120:115]),
    .copy_update(config_copy_update),
    .launch_busy(launch_busy),
    .applied_read_latency(applied_read_latency),
    .descriptor_valid(decoder_descriptor_valid),
    .descriptor_ready(decoder_descriptor_ready),
    .descriptor_data(decoder_descriptor_data),
    .descriptor_dropped(),
    .result_read_valid(decoder_result_read_valid),
    .result_read_data(decoder_result_read_data),
    .edge_count(edge_count),
    .read_scheduled_valid(read_scheduled_valid),
    .read_scheduled_status(read_scheduled_status),
    .read_scheduled_cycle(read_scheduled_cycle),
    .read_scheduled_half(read_scheduled_half),
    .read_scheduled_location(read_scheduled_location)
  );

  // phy_clk to core
  async_fifo #(
    .WIDTH(DESCRIPTOR_WIDTH),
    .DEPTH_LOG2(3)
  ) u_descriptor_fifo (
    .write_clk(phy_clock),
    .write_rst_n(phy_reset_n),
    .write_valid(decoder_descriptor_valid),
    .write_ready(decoder_descriptor_ready),
    .write_data(decoder_descriptor_data),
    .write_partner_in_reset(),
    .read_clk(core_clock),
    .read_rst_n(core_reset_n),
    .read_valid(descriptor_valid),
    .read_ready(descriptor_ready),
    .read_data(descriptor_data),
    .read_partner_in_reset(descriptor_partner_in_reset)
  );

  // The decoder writes a result read when it is due and cannot wait, so the
  // write side's ready is not used. Reads are at least 4 CK apart, well
  // within what the core drains.
  // Its head drives the result macros' controls, which take the core reset
  // only through registers.
  async_fifo #(
    .WIDTH(15),
    .DEPTH_LOG2(2),
    .REGISTERED_FLUSH(1'b1)
  ) u_result_read_fifo (
    .write_clk(phy_clock),
    .write_rst_n(phy_reset_n),
    .write_valid(decoder_result_read_valid),
    .write_ready(),
    .write_data(decoder_result_read_data),
    .write_partner_in_reset(),
    .read_clk(core_clock),
    .read_rst_n(core_reset_n),
    .read_valid(result_read_valid),
    .read_ready(result_read_ready),
    .read_data(result_read_data),
    .read_partner_in_reset()
  );

  // core to phy_clk copies
  mirror_handshake #(
    .WIDTH(122)
  ) u_config_mirror (
    .source_clk(core_clock),
    .source_rst_n(core_reset_n),
    .source_data(config_mirror_data),
    .destination_clk(phy_clock),
    .destination_rst_n(phy_reset_n),
    .destination_data(config_copy),
    .destination_update(config_copy_update)
  );

  mirror_handshake #(
    .WIDTH(448)
  ) u_status_mirror (
    .source_clk(core_clock),
    .source_rst_n(core_reset_n),
    .source_data(status_words),
    .destination_clk(phy_clock),
    .destination_rst_n(phy_reset_n),
    .destination_data(status_copy),
    .destination_update()
  );

  // result and status return
  return_path u_return_path (
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .scan_enable(scan_en),
    .result_read_valid(result_read_valid),
    .result_read_ready(result_read_ready),
    .result_read_data(result_read_data),
    .buffer_read_valid(buffer_read_valid),
    .buffer_read_vector(buffer_read_vector),
    .buffer_read_half(buffer_read_half),
    .buffer_read_data(buffer_read_data),
    .phy_clk(phy_clock),
    .phy_rst_n(phy_reset_n),
    .edge_count(edge_count),
    .read_scheduled_valid(read_scheduled_valid),
    .read_scheduled_status(read_scheduled_status),
    .read_scheduled_cycle(read_scheduled_cycle),
    .read_scheduled_half(read_scheduled_half),
    .read_scheduled_location(read_scheduled_location),
    .launch_busy(launch_busy),
    .status_copy(status_copy),
    .read_latency(applied_read_latency),
    .clear_toggle(config_copy[121]),
    .config_update(config_copy_update),
    .res_data(res_data),
    .res_valid(res_valid)
  );

  // burst routing
  burst_router u_burst_router (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_data(descriptor_data),
    .descriptor_partner_in_reset(descriptor_partner_in_reset),
    .host_word_valid(host_word_valid),
    .host_word_first(host_word_first),
    .host_word_data(host_word_data),
    .host_word_poison(host_word_poison),
    .host_front_idle(host_front_idle),
    .host_front_in_reset(host_front_in_reset),
    .host_event_resync(host_event_resync),
    .dram_word_valid(dram_word_valid),
    .dram_word_first(dram_word_first),
    .dram_word_data(dram_word_data),
    .dram_word_poison(dram_word_poison),
    .dram_front_idle(dram_front_idle),
    .dram_front_in_reset(dram_front_in_reset),
    .dram_event_resync(dram_event_resync),
    .config_word_valid(config_word_valid),
    .instr_word_valid(instr_word_valid),
    .operand_word_valid(operand_word_valid),
    .write_word_first(write_word_first),
    .write_word_poison(write_word_poison),
    .write_word_index(write_word_index),
    .write_word_data(write_word_data),
    .stream_next_valid(stream_next_valid),
    .stream_next_first(stream_next_first),
    .stream_word_valid(stream_word_valid),
    .stream_word_first(),
    .stream_word_poison(stream_word_poison),
    .stream_word_data(stream_word_data),
    .resync(router_resync),
    .event_resync(router_event_resync),
    .event_ref_mismatch(event_ref_mismatch),
    .bursts_dropped(bursts_dropped),
    .descriptors_dropped(descriptors_dropped)
  );

  // configuration
  config_registers u_config_registers (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .word_valid(config_word_valid),
    .word_first(write_word_first),
    .word_poison(write_word_poison),
    .word_data(write_word_data),
    .window_map(),
    .read_latency(),
    .clear_toggle(),
    .mirror_data(config_mirror_data),
    .start_valid(start_valid),
    .start_half(start_half),
    .clear_valid(clear_valid),
    .event_config_dropped(event_config_dropped),
    .event_poison_config(event_poison_config),
    .event_rl_rejected(event_rl_rejected)
  );

  // program
  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .start_valid(start_valid),
    .start_half(start_half),
    .clear_valid(clear_valid),
    .half_bad(half_bad),
    .writer_busy(writer_busy),
    .writer_half(writer_half),
    .fetch_valid(fetch_valid),
    .fetch_half(fetch_half),
    .fetch_address(fetch_address),
    .fetch_data(fetch_data),
    .stream_next_valid(stream_next_valid),
    .stream_next_first(stream_next_first),
    .stream_word_valid(stream_word_valid),
    .stream_word_poison(stream_word_poison),
    .operand_write_valid(operand_word_valid),
    .operand_read_valid(operand_read_valid),
    .operand_read_row(operand_read_row),
    .weight_write_valid(weight_write_valid),
    .weight_write_row(weight_write_row),
    .mac_issue_valid(mac_issue_valid),
    .mac_issue_source(mac_issue_source),
    .mac_issue_first(mac_issue_first),
    .mac_issue_row(mac_issue_row),
    .mac_token_valid(mac_token_valid),
    .mac_token_vector(mac_token_vector),
    .mac_ready(mac_ready),
    .mac_reads_pending(mac_reads_pending),
    .store_written(store_written),
    .running(running),
    .running_half(running_half),
    .done(done),
    .program_counter(program_counter),
    .last_cycles(last_cycles),
    .last_bursts(last_bursts),
    .event_start_refused(event_start_refused),
    .event_stream_dropped(event_stream_dropped),
    .event_poison_weights(event_poison_weights)
  );

  instruction_buffer u_instruction_buffer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .word_valid(instr_word_valid),
    .word_first(write_word_first),
    .word_poison(write_word_poison),
    .word_index(write_word_index),
    .word_data(write_word_data),
    .running(running),
    .running_half(running_half),
    .read_valid(fetch_valid),
    .read_half(fetch_half),
    .read_address(fetch_address),
    .read_data(fetch_data),
    .half_bad(half_bad),
    .writer_busy(writer_busy),
    .writer_half(writer_half),
    .event_instr_dropped(event_instr_dropped),
    .event_poison_instr(event_poison_instr)
  );

  // memories and MAC array
  weight_buffer u_weight_buffer (
    .clk(core_clock),
    .write_valid(weight_write_valid),
    .write_row(weight_write_row),
    .write_data(stream_word_data),
    .read_enable(weight_read_enable),
    .read_address(weight_read_address),
    .read_data(weight_read_data)
  );

  // operand row 2b for the first word of burst b, 2b + 1 for the second
  operand_buffer u_operand_buffer (
    .clk(core_clock),
    .write_valid(operand_word_valid),
    .write_row({write_word_index, !write_word_first}),
    .write_data(write_word_data),
    .read_valid(operand_read_valid),
    .read_row(operand_read_row),
    .read_data(operand_read_data)
  );

  mac_array #(
    .LANES(LANES)
  ) u_mac_array (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .issue_valid(mac_issue_valid),
    .issue_source(mac_issue_source),
    .issue_first(mac_issue_first),
    .issue_row(mac_issue_row),
    .token_valid(mac_token_valid),
    .token_vector(mac_token_vector),
    .ready(mac_ready),
    .reads_pending(mac_reads_pending),
    .stream_data(stream_word_data),
    .stream_poison(stream_word_poison),
    .operand_data(operand_read_data),
    .weight_read_enable(weight_read_enable),
    .weight_read_address(weight_read_address),
    .weight_data(weight_read_data),
    .poison_weights(poison_weights),
    .poison_operands(poison_operands),
    .store_valid(store_valid),
    .store_vector(store_vector),
    .store_bad(store_bad),
    .store_data(store_data)
  );

  result_buffer u_result_buffer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_enable(scan_en),
    .store_valid(store_valid),
    .store_vector(store_vector),
    .store_data(store_data),
    .store_written(store_written),
    .read_valid(buffer_read_valid),
    .read_vector(buffer_read_vector),
    .read_half(buffer_read_half),
    .read_data(buffer_read_data)
  );

  // status
  status_counters u_status_counters (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .clear_valid(clear_valid),
    .done(done),
    .running(running),
    .running_half(running_half),
    .half_bad(half_bad),
    .program_counter(program_counter),
    .last_cycles(last_cycles),
    .last_bursts(last_bursts),
    .event_poison_config(event_poison_config),
    .event_poison_instr(event_poison_instr),
    .event_poison_weights(event_poison_weights),
    .operand_word_valid(operand_word_valid),
    .operand_word_poison(write_word_poison),
    .event_rl_rejected(event_rl_rejected),
    .event_start_refused(event_start_refused),
    .resync(router_resync),
    .host_word_valid(host_word_valid),
    .host_count_corrected(host_count_corrected),
    .host_count_uncorrectable(host_count_uncorrectable),
    .host_event_overrun(host_event_overrun),
    .host_event_unpaired(host_event_unpaired),
    .dram_word_valid(dram_word_valid),
    .dram_count_corrected(dram_count_corrected),
    .dram_count_uncorrectable(dram_count_uncorrectable),
    .dram_event_overrun(dram_event_overrun),
    .dram_event_unpaired(dram_event_unpaired),
    .bursts_dropped(bursts_dropped),
    .descriptors_dropped(descriptors_dropped),
    .event_resync(router_event_resync),
    .event_ref_mismatch(event_ref_mismatch),
    .event_instr_dropped(event_instr_dropped),
    .event_config_dropped(event_config_dropped),
    .event_stream_dropped(event_stream_dropped),
    .store_valid(store_valid),
    .store_vector(store_vector),
    .store_bad(store_bad),
    .poison_weights(poison_weights),
    .poison_operands(poison_operands),
    .status_words(status_words)
  );

  // the scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
