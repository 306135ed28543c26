// Configuration packet parser and registers.
//
// A configuration burst is collected into a packet buffer and, once both
// words are in and none was poisoned, its eight 64-bit commands are applied
// one a cycle. A packet that starts while the previous one is still being
// collected or applied is dropped and counted.
module config_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // configuration bursts from the router
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_poison,
  input  logic [255:0] word_data,

  // register values
  output logic [114:0] window_map,
  output logic [5:0]   read_latency,
  output logic         clear_toggle,
  output logic [121:0] mirror_data,

  // commands
  output logic         start_valid,
  output logic         start_half,
  output logic         clear_valid,

  // status events
  output logic         event_config_dropped,
  output logic         event_poison_config,
  output logic         event_rl_rejected
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_START = 4'd2;
  localparam logic [3:0] OP_CLEAR = 4'd3;

  localparam logic [22:0] CONFIG_WINDOW_RESET = {1'b1, 4'hF, 18'h3FFFF};

  // packet collection
  logic       collecting;
  logic       applying;
  logic [2:0] apply_word;
  logic       packet_poison;
  logic       packet_start;
  logic       packet_end;
  logic       packet_drop;

  assign packet_start = word_valid && word_first && !collecting && !applying;
  assign packet_drop = word_valid && word_first && (collecting || applying);
  assign packet_end = word_valid && !word_first && collecting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      applying <= 1'b0;
      apply_word <= '0;
      packet_poison <= 1'b0;
    end else begin
      if (packet_start) begin
        collecting <= 1'b1;
        packet_poison <= word_poison;
      end else if (packet_end) begin
        collecting <= 1'b0;
        applying <= !(packet_poison || word_poison);
        apply_word <= '0;
      end else if (applying) begin
        apply_word <= apply_word + 3'd1;
        applying <= apply_word != 3'd7;
      end
    end
  end

  // packet buffer, gated because it loads twice a packet
  logic         buffer_enable;
  logic         buffer_clk;
  logic [511:0] packet;

  assign buffer_enable = packet_start || packet_end;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_enable),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (packet_start)
      packet[255:0] <= word_data;
    if (packet_end)
      packet[511:256] <= word_data;
  end

  // current command
  logic [3:0]  command_op;
  logic [7:0]  command_address;
  logic        command_enable;
  logic [3:0]  command_bank;
  logic [17:0] command_row;

  assign command_op = packet[64*apply_word + 60 +: 4];
  assign command_address = packet[64*apply_word + 48 +: 8];
  assign command_enable = packet[64*apply_word + 31];
  assign command_bank = packet[64*apply_word + 24 +: 4];
  assign command_row = packet[64*apply_word +: 18];

  logic write_command;
  logic rl_low;

  assign write_command = applying && command_op == OP_WRITE;
  assign rl_low = command_row[5:0] < 6'(icefall_pkg::RL_MIN);

  // registers
  logic [22:0] windows [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows[0] <= CONFIG_WINDOW_RESET;
      for (int i = 1; i < 5; i++)
        windows[i] <= '0;
      read_latency <= 6'(icefall_pkg::RL_MIN);
    end else if (write_command) begin
      for (int i = 0; i < 5; i++)
        if (command_address == 8'(i))
          windows[i] <= {command_enable, command_bank, command_row};
      if (command_address == 8'h08 && !rl_low)
        read_latency <= command_row[5:0];
    end
  end

  always_comb
    for (int i = 0; i < 5; i++)
      window_map[23*i +: 23] = windows[i];

  // commands and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_half <= 1'b0;
      clear_valid <= 1'b0;
      clear_toggle <= 1'b0;
      event_config_dropped <= 1'b0;
      event_poison_config <= 1'b0;
      event_rl_rejected <= 1'b0;
    end else begin
      start_valid <= applying && command_op == OP_START;
      if (applying && command_op == OP_START)
        start_half <= command_row[0];
      clear_valid <= applying && command_op == OP_CLEAR;
      if (applying && command_op == OP_CLEAR)
        clear_toggle <= !clear_toggle;
      event_config_dropped <= packet_drop;
      event_poison_config <= packet_end && (packet_poison || word_poison);
      event_rl_rejected <= write_command && command_address == 8'h08 && rl_low;
    end
  end

  assign mirror_data = {clear_toggle, read_latency, window_map};

endmodule
