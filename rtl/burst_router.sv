// Burst router: pairs front bursts with command descriptors in order.
//
// Descriptors are drained one a cycle into an in-order write queue and read
// queue. The first word of a host burst takes the head of the write queue and
// the first word of a DRAM burst the head of the read queue, and the second
// word follows its first. The router never stalls a front. After any reset,
// overflow or pairing fault it drops bursts and descriptors until a REF passes
// with both fronts idle, and at every such REF it clears and counts what is
// left in the queues. A pair descriptor, for two commands in one cycle, is
// such a fault and counts as two dropped descriptors.
module burst_router (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor FIFO, read side
  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  logic [11:0]  descriptor_data,
  input  logic         descriptor_partner_in_reset,

  // host front
  input  logic         host_word_valid,
  input  logic         host_word_first,
  input  logic [255:0] host_word_data,
  input  logic         host_word_poison,
  input  logic         host_front_idle,
  input  logic         host_front_in_reset,
  input  logic         host_event_resync,

  // DRAM front
  input  logic         dram_word_valid,
  input  logic         dram_word_first,
  input  logic [255:0] dram_word_data,
  input  logic         dram_word_poison,
  input  logic         dram_front_idle,
  input  logic         dram_front_in_reset,
  input  logic         dram_event_resync,

  // host bursts to the configuration, instruction and operand writers
  output logic         config_word_valid,
  output logic         instr_word_valid,
  output logic         operand_word_valid,
  output logic         write_word_first,
  output logic         write_word_poison,
  output logic [6:0]   write_word_index,
  output logic [255:0] write_word_data,

  // stream bursts; the registered word is the MAC operand register
  output logic         stream_next_valid,
  output logic         stream_next_first,
  output logic         stream_word_valid,
  output logic         stream_word_first,
  output logic         stream_word_poison,
  output logic [255:0] stream_word_data,

  // status
  output logic         resync,
  output logic         event_resync,
  output logic         event_ref_mismatch,
  output logic [1:0]   bursts_dropped,
  output logic [5:0]   descriptors_dropped
);

  import icefall_pkg::*;

  localparam int QUEUE_DEPTH = 16;

  // descriptor fields
  logic [1:0] descriptor_kind;
  logic [9:0] descriptor_entry;
  logic       take_write;
  logic       take_read;
  logic       take_ref;
  logic       take_pair;

  assign descriptor_ready = 1'b1;
  assign descriptor_kind = descriptor_data[11:10];
  assign descriptor_entry = descriptor_data[9:0];
  assign take_write = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_WRITE;
  assign take_read = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_READ;
  assign take_ref = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_REF;
  assign take_pair = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_PAIR;

  // queues; write entries hold {target, index}, read entries the target
  logic [9:0] write_queue [QUEUE_DEPTH];
  logic [2:0] read_queue [QUEUE_DEPTH];
  logic [3:0] write_head;
  logic [3:0] write_tail;
  logic [4:0] write_count;
  logic       write_filled;
  logic [3:0] read_head;
  logic [3:0] read_tail;
  logic [4:0] read_count;
  logic       read_filled;
  logic [9:0] write_head_entry;
  logic [2:0] read_head_target;

  assign write_head_entry = write_queue[write_head];

  // burst state of each front
  logic       host_in_burst;
  logic [2:0] host_target;
  logic [6:0] host_index;
  logic       dram_in_burst;
  logic [2:0] dram_target;

  // pairing faults
  logic host_first;
  logic host_second;
  logic dram_first;
  logic dram_second;
  logic host_orphan;
  logic dram_orphan;
  logic host_out_of_order;
  logic dram_out_of_order;
  logic overflow;
  logic enter_resync;
  logic dropping;

  assign host_first = host_word_valid && host_word_first;
  assign host_second = host_word_valid && !host_word_first;
  assign dram_first = dram_word_valid && dram_word_first;
  assign dram_second = dram_word_valid && !dram_word_first;

  assign host_orphan = !resync && host_first && !host_in_burst && !write_filled;
  assign dram_orphan = !resync && dram_first && !dram_in_burst && !read_filled;
  assign host_out_of_order = !resync && (host_first ? host_in_burst : host_second && !host_in_burst);
  assign dram_out_of_order = !resync && (dram_first ? dram_in_burst : dram_second && !dram_in_burst);
  assign overflow = !resync && (take_write && write_count == 5'(QUEUE_DEPTH) || take_read && read_count == 5'(QUEUE_DEPTH));

  assign enter_resync = descriptor_partner_in_reset
                     || host_front_in_reset
                     || dram_front_in_reset
                     || host_event_resync
                     || dram_event_resync
                     || take_pair
                     || overflow
                     || host_orphan
                     || dram_orphan
                     || host_out_of_order
                     || dram_out_of_order;

  assign dropping = resync || enter_resync;

  // pairing
  logic host_accept_first;
  logic host_accept_second;
  logic host_close;
  logic dram_accept_first;
  logic dram_accept_second;
  logic dram_close;

  // Acceptance looks only at registered state, because the stream decision
  // reaches the sequencer and the weight macros in the same cycle. A fault
  // seen in this cycle stops the following words.
  assign host_accept_first = host_first && !resync && !host_in_burst && write_filled;
  assign host_accept_second = host_second && !resync && host_in_burst;
  assign dram_accept_first = dram_first && !resync && !dram_in_burst && read_filled;
  assign dram_accept_second = dram_second && !resync && dram_in_burst;

  // A burst cut off by a resync is closed with a poisoned second word so
  // that its consumer never waits for the rest.
  assign host_close = resync && host_in_burst;
  assign dram_close = resync && dram_in_burst;

  // REF check
  logic fronts_idle;
  logic ref_check;
  logic queues_empty;

  assign fronts_idle = host_front_idle && dram_front_idle;
  assign ref_check = take_ref && fronts_idle && !enter_resync;
  assign queues_empty = write_count == 5'd0 && read_count == 5'd0;

  // queue update
  logic clear_queues;
  logic push_write;
  logic push_read;

  assign clear_queues = enter_resync || ref_check;
  assign push_write = take_write && !dropping;
  assign push_read = take_read && !dropping;

  // The read head is kept in a register because the stream decision feeds
  // the sequencer and the weight macros in the same cycle.
  logic read_becomes_empty;

  assign read_becomes_empty = !read_filled || read_count == 5'd1 && dram_accept_first;

  always_ff @(posedge clk) begin
    if (push_read && read_becomes_empty)
      read_head_target <= descriptor_entry[9:7];
    else if (dram_accept_first)
      read_head_target <= read_queue[read_head + 4'd1];
  end

  always_ff @(posedge clk) begin
    if (push_write)
      write_queue[write_tail] <= descriptor_entry;
    if (push_read)
      read_queue[read_tail] <= descriptor_entry[9:7];
  end

  // The filled flags repeat count != 0 as registers for the pairing path.
  logic [4:0] write_count_next;
  logic [4:0] read_count_next;

  assign write_count_next = write_count + 5'(push_write) - 5'(host_accept_first);
  assign read_count_next = read_count + 5'(push_read) - 5'(dram_accept_first);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_queues) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      write_filled <= 1'b0;
    end else begin
      if (push_write)
        write_tail <= write_tail + 4'd1;
      if (host_accept_first)
        write_head <= write_head + 4'd1;
      write_count <= write_count_next;
      write_filled <= write_count_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_queues) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_filled <= 1'b0;
    end else begin
      if (push_read)
        read_tail <= read_tail + 4'd1;
      if (dram_accept_first)
        read_head <= read_head + 4'd1;
      read_count <= read_count_next;
      read_filled <= read_count_next != 5'd0;
    end
  end

  // burst state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_in_burst <= 1'b0;
      host_target <= '0;
      host_index <= '0;
    end else if (host_accept_first) begin
      host_in_burst <= 1'b1;
      host_target <= write_head_entry[9:7];
      host_index <= write_head_entry[6:0];
    end else if (host_accept_second || host_close) begin
      host_in_burst <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_in_burst <= 1'b0;
      dram_target <= '0;
    end else if (dram_accept_first) begin
      dram_in_burst <= 1'b1;
      dram_target <= read_head_target;
    end else if (dram_accept_second || dram_close) begin
      dram_in_burst <= 1'b0;
    end
  end

  // host output register
  logic [2:0] host_word_target;
  logic       host_word_out;

  assign host_word_target = host_accept_first ? write_head_entry[9:7] : host_target;
  assign host_word_out = host_accept_first || host_accept_second || host_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_word_valid <= 1'b0;
      instr_word_valid <= 1'b0;
      operand_word_valid <= 1'b0;
    end else begin
      config_word_valid <= host_word_out && host_word_target == DESCRIPTOR_TARGET_CONFIG;
      instr_word_valid <= host_word_out && host_word_target == DESCRIPTOR_TARGET_INSTRUCTION;
      operand_word_valid <= host_word_out && host_word_target == DESCRIPTOR_TARGET_OPERAND;
    end
  end

  always_ff @(posedge clk) begin
    if (host_word_out) begin
      write_word_first <= host_accept_first;
      write_word_poison <= host_close || host_word_poison;
      write_word_index <= host_accept_first ? write_head_entry[6:0] : host_index;
    end
    if (host_accept_first || host_accept_second)
      write_word_data <= host_word_data;
  end

  // stream output register
  assign stream_next_first = dram_accept_first && read_head_target == DESCRIPTOR_TARGET_STREAM;
  assign stream_next_valid = stream_next_first || (dram_accept_second || dram_close) && dram_target == DESCRIPTOR_TARGET_STREAM;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_word_valid <= 1'b0;
    else
      stream_word_valid <= stream_next_valid;
  end

  always_ff @(posedge clk) begin
    if (stream_next_valid) begin
      stream_word_first <= stream_next_first;
      stream_word_poison <= dram_close || dram_word_poison;
    end
    if (stream_next_valid && !dram_close)
      stream_word_data <= dram_word_data;
  end

  // resynchronization state
  always_ff @(posedge clk) begin
    if (!rst_n)
      resync <= 1'b1;
    else if (enter_resync)
      resync <= 1'b1;
    else if (ref_check)
      resync <= 1'b0;
  end

  // events
  logic [5:0] queued;
  logic       descriptor_lost;

  assign queued = 6'(write_count) + 6'(read_count) - 6'(host_accept_first) - 6'(dram_accept_first);
  assign descriptor_lost = (take_write || take_read) && dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_resync <= 1'b0;
      event_ref_mismatch <= 1'b0;
      bursts_dropped <= '0;
      descriptors_dropped <= '0;
    end else begin
      event_resync <= enter_resync && !resync;
      event_ref_mismatch <= ref_check && !queues_empty;
      bursts_dropped <= 2'(host_first && !host_accept_first) + 2'(dram_first && !dram_accept_first);
      descriptors_dropped <= (clear_queues ? queued : 6'd0) + 6'(descriptor_lost) + {4'd0, take_pair, 1'b0};
    end
  end

endmodule
