// Command capture and decode on phy_clk.
//
// Both command slots are registered straight from the pins, and the next cycle
// decodes them in slot order: open rows, MR3, window match, one descriptor and
// at most one scheduled result or status read. A result read is written into
// the result-read FIFO eight cycles before its launch edge, or at once when
// that is already past, and waits in a small queue until then. The window map
// and RL copied from the core are applied only while no read is in flight.
module command_decoder
  import icefall_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // command pins
  input  logic [1:0]   cmd_cs_n,
  input  logic [1:0]   cmd_act_n,
  input  logic [3:0]   cmd_bg,
  input  logic [3:0]   cmd_ba,
  input  logic [35:0]  cmd_addr,

  // configuration copy
  input  logic [114:0] copy_window_map,
  input  logic [5:0]   copy_read_latency,
  input  logic         copy_update,
  input  logic         launch_busy,
  output logic [5:0]   applied_read_latency,

  // descriptor FIFO, write side
  output logic         descriptor_valid,
  input  logic         descriptor_ready,
  output logic [DESCRIPTOR_WIDTH-1:0] descriptor_data,
  output logic         descriptor_dropped,

  // result-read FIFO, write side
  output logic         result_read_valid,
  output logic [14:0]  result_read_data,

  // launch schedule
  output logic [6:0]   edge_count,
  output logic         read_scheduled_valid,
  output logic         read_scheduled_status,
  output logic [6:0]   read_scheduled_cycle,
  output logic         read_scheduled_half,
  output logic [1:0]   read_scheduled_location
);

  localparam int WINDOW_CONFIG = 0;
  localparam int WINDOW_INSTRUCTION = 1;
  localparam int WINDOW_OPERAND = 2;
  localparam int WINDOW_RESULT = 3;
  localparam int WINDOW_STREAM = 4;

  localparam logic [114:0] RESET_WINDOW_MAP = {92'd0, 1'b1, 4'd15, 18'h3FFFF};

  localparam int PENDING_DEPTH = 16;

  // capture registers
  // Nothing may sit between a cmd_ pin and its register, so these have no
  // reset and no enable. Decoding is held off by the state reset instead.
  logic [1:0]  capture_cs_n;
  logic [1:0]  capture_act_n;
  logic [3:0]  capture_bg;
  logic [3:0]  capture_ba;
  logic [35:0] capture_addr;

  always_ff @(posedge clk) begin
    capture_cs_n <= cmd_cs_n;
    capture_act_n <= cmd_act_n;
    capture_bg <= cmd_bg;
    capture_ba <= cmd_ba;
    capture_addr <= cmd_addr;
  end

  // edge counter
  // edge_count is the number, modulo 128, of the phy_clk edge that ends the
  // current cycle. Launch cycles and tags are given in the same numbering.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= 7'd0;
    end else begin
      edge_count <= edge_count + 7'd1;
    end
  end

  // slot decode
  logic [17:0] slot_address [2];
  logic [3:0]  slot_bank [2];
  logic [2:0]  slot_opcode [2];
  logic [1:0]  slot_act;
  logic [1:0]  slot_command;
  logic [1:0]  slot_mrs;
  logic [1:0]  slot_ref;
  logic [1:0]  slot_pre;
  logic [1:0]  slot_write;
  logic [1:0]  slot_read;
  logic [1:0]  slot_mr3;
  logic [1:0]  slot_closes_all;
  logic [1:0]  slot_closes_bank;
  logic [1:0]  slot_descriptor;

  logic       mpr_enable;
  logic [1:0] mpr_page;
  logic       slot1_mpr;
  logic       access_mpr;
  logic [1:0] access_page;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_address[slot] = capture_addr[18*slot +: 18];
    assign slot_bank[slot] = {capture_bg[2*slot +: 2], capture_ba[2*slot +: 2]};
    assign slot_opcode[slot] = slot_address[slot][16:14];

    assign slot_act[slot] = !capture_cs_n[slot] && !capture_act_n[slot];
    assign slot_command[slot] = !capture_cs_n[slot] && capture_act_n[slot];
    assign slot_mrs[slot] = slot_command[slot] && slot_opcode[slot] == 3'b000;
    assign slot_ref[slot] = slot_command[slot] && slot_opcode[slot] == 3'b001;
    assign slot_pre[slot] = slot_command[slot] && slot_opcode[slot] == 3'b010;
    assign slot_write[slot] = slot_command[slot] && slot_opcode[slot] == 3'b100;
    assign slot_read[slot] = slot_command[slot] && slot_opcode[slot] == 3'b101;

    assign slot_mr3[slot] = slot_mrs[slot] && !capture_bg[2*slot] && capture_ba[2*slot +: 2] == 2'd3;

    assign slot_closes_all[slot] = slot_pre[slot] && slot_address[slot][10];
    assign slot_closes_bank[slot] = (slot_pre[slot] && !slot_address[slot][10]) || ((slot_write[slot] || slot_read[slot]) && slot_address[slot][10]);

    assign slot_descriptor[slot] = slot_ref[slot] || slot_read[slot] || (slot_write[slot] && !(slot == 1 ? slot1_mpr : mpr_enable));
  end

  // MR3
  // Slot 1 sees an MRS in slot 0 of its own cycle (slot1_mpr below), and of
  // two MRS in one cycle the one in slot 1 is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mpr_enable <= 1'b0;
      mpr_page <= 2'd0;
    end else if (slot_mr3[1]) begin
      mpr_enable <= slot_address[1][2];
      mpr_page <= slot_address[1][1:0];
    end else if (slot_mr3[0]) begin
      mpr_enable <= slot_address[0][2];
      mpr_page <= slot_address[0][1:0];
    end
  end

  // open rows
  // Slot 0 is applied before slot 1, so a PRE-all and an ACT in one cycle
  // leave the ACT's bank open. A WR or RD with auto precharge is matched
  // against the row that was open before it.
  logic [15:0] bank_open;
  logic [15:0] bank_open_next;
  logic [17:0] bank_row [16];

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_open_next[bank] = bank_open[bank];
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_act[slot] && slot_bank[slot] == 4'(bank)) begin
          bank_open_next[bank] = 1'b1;
        end
        if (slot_closes_all[slot] || (slot_closes_bank[slot] && slot_bank[slot] == 4'(bank))) begin
          bank_open_next[bank] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= 16'd0;
    end else begin
      bank_open <= bank_open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (slot_act[1] && slot_bank[1] == 4'(bank)) begin
        bank_row[bank] <= slot_address[1];
      end else if (slot_act[0] && slot_bank[0] == 4'(bank)) begin
        bank_row[bank] <= slot_address[0];
      end
    end
  end

  // access slot
  // Legal DDR4 timing allows one WR, RD or REF in a cycle. Should both slots
  // carry one, the cycle pushes a single pair descriptor, on which the router
  // resynchronizes. Open rows, MR3 and slot 0's result read decode as usual.
  logic        access_slot;
  logic        access_valid;
  logic        access_second;
  logic        access_ref;
  logic        access_read;
  logic [3:0]  access_bank;
  logic [6:0]  access_index;
  logic        access_bank_open;
  logic [17:0] access_open_row;

  assign access_slot = !slot_descriptor[0];
  assign access_valid = slot_descriptor[0] || slot_descriptor[1];
  assign access_second = slot_descriptor[0] && slot_descriptor[1];
  assign access_ref = slot_ref[access_slot];
  assign access_read = slot_read[access_slot];
  assign access_bank = slot_bank[access_slot];
  assign access_index = slot_address[access_slot][9:3];
  assign access_bank_open = access_slot && slot_act[0] && slot_bank[0] == access_bank ? 1'b1
                          : access_slot && (slot_closes_all[0] || slot_closes_bank[0] && slot_bank[0] == access_bank) ? 1'b0
                          : bank_open[access_bank];
  assign access_open_row = access_slot && slot_act[0] && slot_bank[0] == access_bank ? slot_address[0] : bank_row[access_bank];

  assign slot1_mpr = slot_mr3[0] ? slot_address[0][2] : mpr_enable;
  assign access_mpr = access_slot ? slot1_mpr : mpr_enable;
  assign access_page = access_slot && slot_mr3[0] ? slot_address[0][1:0] : mpr_page;

  // window match
  logic [114:0] window_map;
  logic [4:0]   window_hit;

  for (genvar window = 0; window < 5; window++) begin : g_window
    logic        enable;
    logic [3:0]  bank;
    logic [17:0] row;

    assign enable = window_map[23*window + 22];
    assign bank = window_map[23*window + 18 +: 4];
    assign row = window_map[23*window +: 18];
    assign window_hit[window] = enable && bank == access_bank && access_bank_open && access_open_row == row;
  end

  // descriptor
  logic       result_read;
  logic       status_read;
  logic [1:0] descriptor_kind;
  logic [2:0] descriptor_target;
  logic [6:0] descriptor_index;

  assign result_read = access_valid && access_read && !access_mpr && window_hit[WINDOW_RESULT];
  assign status_read = access_valid && access_read && access_mpr && access_page == 2'd3;

  always_comb begin
    descriptor_kind = DESCRIPTOR_KIND_WRITE;
    descriptor_target = DESCRIPTOR_TARGET_NONE;
    descriptor_index = access_index;
    if (access_ref) begin
      descriptor_kind = DESCRIPTOR_KIND_REF;
      descriptor_index = 7'd0;
    end else if (access_read) begin
      descriptor_kind = DESCRIPTOR_KIND_READ;
      if (access_mpr) begin
        if (access_page == 2'd3) begin
          descriptor_target = DESCRIPTOR_TARGET_STATUS;
        end
      end else if (window_hit[WINDOW_RESULT]) begin
        descriptor_target = DESCRIPTOR_TARGET_RESULT;
      end else if (window_hit[WINDOW_STREAM]) begin
        descriptor_target = DESCRIPTOR_TARGET_STREAM;
      end
    end else begin
      if (window_hit[WINDOW_CONFIG]) begin
        descriptor_target = DESCRIPTOR_TARGET_CONFIG;
      end else if (window_hit[WINDOW_INSTRUCTION]) begin
        descriptor_target = DESCRIPTOR_TARGET_INSTRUCTION;
      end else if (window_hit[WINDOW_OPERAND]) begin
        descriptor_target = DESCRIPTOR_TARGET_OPERAND;
      end
    end
    if (access_second) begin
      descriptor_kind = DESCRIPTOR_KIND_PAIR;
    end
  end

  assign descriptor_valid = access_valid;
  assign descriptor_data = {descriptor_kind, descriptor_target, descriptor_index};

  // The phy side cannot stall the host, so a descriptor that finds the FIFO
  // full or the core in reset is lost. The router notices the missing
  // descriptor and resynchronizes at the next REF.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_dropped <= 1'b0;
    end else begin
      descriptor_dropped <= (access_valid && !descriptor_ready) || access_second;
    end
  end

  // read latency in use
  // The offsets count from the edge after the capture edge: a read in slot s
  // launches at edge_count + launch_offset[s] and is written into the
  // result-read FIFO eight edges earlier, or at once if write_now[s] is set.
  logic [5:0] read_latency;
  logic [4:0] launch_offset [2];
  logic [1:0] launch_half;
  logic [1:0] write_now;
  logic [4:0] copy_launch_offset [2];

  assign copy_launch_offset[0] = 5'((copy_read_latency - 6'd8) >> 1);
  assign copy_launch_offset[1] = 5'((copy_read_latency - 6'd7) >> 1);

  // applying the copy
  logic copy_fresh;
  logic read_in_flight;
  logic apply;

  assign read_in_flight = slot_read[0] || slot_read[1] || read_scheduled_valid || launch_busy;
  assign apply = copy_fresh && !read_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_fresh <= 1'b0;
    end else if (copy_update) begin
      copy_fresh <= 1'b1;
    end else if (apply) begin
      copy_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_map <= RESET_WINDOW_MAP;
      read_latency <= 6'(RL_MIN);
      launch_offset[0] <= 5'd8;
      launch_offset[1] <= 5'd8;
      launch_half <= 2'b10;
      write_now <= 2'b11;
    end else if (apply) begin
      window_map <= copy_window_map;
      read_latency <= copy_read_latency;
      launch_offset[0] <= copy_launch_offset[0];
      launch_offset[1] <= copy_launch_offset[1];
      launch_half <= {!copy_read_latency[0], copy_read_latency[0]};
      write_now[0] <= (copy_launch_offset[0] <= 5'd8);
      write_now[1] <= (copy_launch_offset[1] <= 5'd8);
    end
  end

  assign applied_read_latency = read_latency;

  // scheduled read
  logic [6:0] launch_cycle;

  assign launch_cycle = edge_count + {2'b00, launch_offset[access_slot]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_scheduled_valid <= 1'b0;
    end else begin
      read_scheduled_valid <= result_read || status_read;
    end
  end

  always_ff @(posedge clk) begin
    read_scheduled_status <= status_read;
    read_scheduled_cycle <= launch_cycle;
    read_scheduled_half <= launch_half[access_slot];
    read_scheduled_location <= slot_bank[access_slot][1:0];
  end

  // result-read requests
  // Requests are {tag, vector, vector half} with tag = {launch cycle, launch
  // half}. They leave in order, each at edge launch cycle - 8, so that no
  // more than a few results wait in the return FIFO. write_cycle runs eight
  // edges ahead of edge_count to keep an adder out of the FIFO write path.
  logic [14:0] request;
  logic [14:0] pending_request [PENDING_DEPTH];
  logic [4:0]  pending_write_pointer;
  logic [4:0]  pending_read_pointer;
  logic        pending_empty;
  logic        pending_full;
  logic [14:0] pending_head;
  logic [6:0]  write_cycle;
  logic        pending_due;
  logic        pending_stale;
  logic        request_now;
  logic        request_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cycle <= 7'd8;
    end else begin
      write_cycle <= write_cycle + 7'd1;
    end
  end

  assign request = {launch_cycle, launch_half[access_slot], access_index};

  assign pending_empty = pending_write_pointer == pending_read_pointer;
  assign pending_full = pending_write_pointer == {!pending_read_pointer[4], pending_read_pointer[3:0]};
  assign pending_head = pending_request[pending_read_pointer[3:0]];
  assign pending_due = !pending_empty && pending_head[14:8] == write_cycle;

  // A head already past its write edge can only follow a read closer than
  // 4 CK to the one before. It is dropped, and its read counts as late.
  assign pending_stale = !pending_empty && 7'(pending_head[14:8] - write_cycle) >= 7'd64;

  assign request_now = result_read && write_now[access_slot] && pending_empty;
  assign request_queued = result_read && !request_now && !pending_full;

  assign result_read_valid = pending_due || request_now;
  assign result_read_data = pending_due ? pending_head : request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_pointer <= 5'd0;
      pending_read_pointer <= 5'd0;
    end else begin
      if (request_queued) begin
        pending_write_pointer <= pending_write_pointer + 5'd1;
      end
      if (pending_due || pending_stale) begin
        pending_read_pointer <= pending_read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_queued) begin
      pending_request[pending_write_pointer[3:0]] <= request;
    end
  end

endmodule
