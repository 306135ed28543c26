// Instruction sequencer.
//
// Instructions are fetched from the running half into a four-entry queue,
// so that an instruction can issue in the cycle after the previous one
// retires. LDW and MACD take whole stream bursts as the router announces
// them, and MACO reads one operand row a cycle while the operand buffer is
// free. STORE hands a token to the MAC array together with the second word
// of the last accepted burst, so the token lands between the bursts of the
// instructions before and after it. No MAC weight read meets a weight write:
// with 32 lanes the MAC reads in the issue cycle, so a MACO read or a MACD's
// first word in the bank of an LDW's last row waits out the cycle of that
// row's write (the MACD's burst is dropped); with fewer lanes the MAC reads
// later, so an LDW takes its first burst only when the MAC has no read left.
module sequencer #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // configuration commands
  input  logic        start_valid,
  input  logic        start_half,
  input  logic        clear_valid,
  input  logic [1:0]  half_bad,
  input  logic        writer_busy,
  input  logic        writer_half,

  // instruction buffer
  output logic        fetch_valid,
  output logic        fetch_half,
  output logic [7:0]  fetch_address,
  input  logic [63:0] fetch_data,

  // stream words from the router
  input  logic        stream_next_valid,
  input  logic        stream_next_first,
  input  logic        stream_word_valid,
  input  logic        stream_word_poison,

  // operand buffer
  input  logic        operand_write_valid,
  output logic        operand_read_valid,
  output logic [7:0]  operand_read_row,

  // weight load
  output logic        weight_write_valid,
  output logic [9:0]  weight_write_row,

  // MAC array
  output logic        mac_issue_valid,
  output logic        mac_issue_source,
  output logic        mac_issue_first,
  output logic [9:0]  mac_issue_row,
  output logic        mac_token_valid,
  output logic [5:0]  mac_token_vector,
  input  logic        mac_ready,
  input  logic        mac_reads_pending,
  input  logic        store_written,

  // status
  output logic        running,
  output logic        running_half,
  output logic        done,
  output logic [7:0]  program_counter,
  output logic [31:0] last_cycles,
  output logic [31:0] last_bursts,
  output logic        event_start_refused,
  output logic        event_stream_dropped,
  output logic        event_poison_weights
);

  localparam logic [3:0] OP_LDW = 4'h1;
  localparam logic [3:0] OP_MACD = 4'h2;
  localparam logic [3:0] OP_MACO = 4'h3;
  localparam logic [3:0] OP_STORE = 4'h4;
  localparam logic [3:0] OP_LOOP = 4'h5;
  localparam logic [3:0] OP_FINISH = 4'h6;

  localparam int QUEUE_DEPTH = 4;

  // start and stop. A start of the half whose burst the instruction writer
  // is collecting or writing waits until the write ends, then starts unless
  // the write left the half bad. A start that comes while one waits is
  // refused.
  logic start;
  logic flush;
  logic finish;
  logic jump;
  logic start_waiting;
  logic waiting_half;
  logic start_request;
  logic request_half;
  logic writer_conflict;
  logic start_hold;
  logic start_refused;

  assign start_request = start_valid || start_waiting;
  assign request_half = start_waiting ? waiting_half : start_half;
  assign writer_conflict = writer_busy && writer_half == request_half;
  assign start = start_request && !running && !writer_conflict && !half_bad[request_half];
  assign start_hold = start_request && !running && writer_conflict;
  assign start_refused = start_valid && (running || start_waiting)
                      || start_request && !running && !writer_conflict && half_bad[request_half];
  assign flush = start || finish || jump;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_waiting <= 1'b0;
    else
      start_waiting <= start_hold;
  end

  always_ff @(posedge clk)
    if (start_valid && !start_waiting)
      waiting_half <= start_half;

  // fetch
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic [63:0] queue_instruction [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        fetch_pending;
  logic [7:0]  fetch_pending_address;
  logic [7:0]  next_fetch;
  logic [7:0]  jump_target;

  assign fetch_valid = running && !flush && queue_count + 3'(fetch_pending) < 3'(QUEUE_DEPTH);
  assign fetch_half = running_half;
  assign fetch_address = next_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_fetch <= '0;
      fetch_pending <= 1'b0;
    end else begin
      if (start)
        next_fetch <= '0;
      else if (jump)
        next_fetch <= jump_target;
      else if (fetch_valid)
        next_fetch <= next_fetch + 8'd1;
      fetch_pending <= fetch_valid;
    end
  end

  always_ff @(posedge clk)
    if (fetch_valid)
      fetch_pending_address <= next_fetch;

  // current instruction
  logic        current_valid;
  logic [15:0] current_count;
  logic [16:0] current_remaining;
  logic        remaining_zero;
  logic        remaining_one;
  logic [9:0]  current_row;
  logic [7:0]  current_operand_row;
  logic [5:0]  current_vector;
  logic [7:0]  current_target;
  logic        retire;
  logic        issue;
  logic        issue_from_fetch;
  logic [63:0] issue_instruction;
  logic [7:0]  issue_address;

  logic arrival;

  assign arrival = fetch_pending && !flush;
  assign issue = (!current_valid || retire) && !flush && (queue_count != 3'd0 || arrival);
  assign issue_from_fetch = queue_count == 3'd0;
  assign issue_instruction = issue_from_fetch ? fetch_data : queue_instruction[queue_head];
  assign issue_address = issue_from_fetch ? fetch_pending_address : queue_address[queue_head];

  // Instruction queue. Every fetched word is written at the tail, also when
  // it issues at once, so the entry enables do not wait for the issue logic.
  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      queue_instruction[queue_tail] <= fetch_data;
      queue_address[queue_tail] <= fetch_pending_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(issue);
      queue_tail <= queue_tail + 2'(arrival);
      queue_count <= queue_count + 3'(arrival) - 3'(issue);
    end
  end

  // instruction fields
  logic [3:0]  issue_op;
  logic [15:0] issue_count;

  assign issue_op = issue_instruction[63:60];
  assign issue_count = issue_instruction[59:44];

  // The decoded op is kept one-hot, each bit already qualified by a valid
  // instruction, because retirement feeds the next issue in the same cycle.
  logic op_load;
  logic op_stream;
  logic op_operand;
  logic op_store;
  logic op_loop;
  logic op_finish;
  logic op_other;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || retire && !issue) begin
      current_valid <= 1'b0;
      op_load <= 1'b0;
      op_stream <= 1'b0;
      op_operand <= 1'b0;
      op_store <= 1'b0;
      op_loop <= 1'b0;
      op_finish <= 1'b0;
      op_other <= 1'b0;
    end else if (issue) begin
      current_valid <= 1'b1;
      op_load <= issue_op == OP_LDW;
      op_stream <= issue_op == OP_LDW || issue_op == OP_MACD;
      op_operand <= issue_op == OP_MACO;
      op_store <= issue_op == OP_STORE;
      op_loop <= issue_op == OP_LOOP;
      op_finish <= issue_op == OP_FINISH;
      op_other <= issue_op == 4'h0 || issue_op > OP_FINISH;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      current_count <= issue_count;
      current_vector <= issue_instruction[21:16];
      current_target <= issue_instruction[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      program_counter <= '0;
    else if (issue)
      program_counter <= issue_address;
  end

  // stream bursts
  logic burst_open;
  logic burst_load;
  logic [9:0] burst_row;
  logic accept_first;
  logic accept_second;

  // weight meetings: the write cycle of an LDW's last row, and MAC reads
  // still to come behind the MAC's word queue
  logic read_blocked;
  logic load_blocked;

  assign read_blocked = LANES == 32 && weight_write_valid && weight_write_row[1:0] == current_row[1:0];
  assign load_blocked = LANES != 32 && mac_reads_pending;

  assign accept_first = stream_next_first && op_stream && !remaining_zero
                     && !(op_load ? load_blocked : read_blocked);
  assign accept_second = stream_next_valid && !stream_next_first && burst_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else if (accept_first) begin
      burst_open <= 1'b1;
    end else if (stream_next_valid) begin
      burst_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      burst_load <= op_load;
      burst_row <= current_row + 10'd1;
    end
  end

  // operand rows
  logic operand_read;

  assign operand_read = op_operand && !remaining_zero && mac_ready && !operand_write_valid && !burst_open && !read_blocked;
  assign operand_read_valid = operand_read;
  assign operand_read_row = current_operand_row;

  // progress through the instruction
  logic advance;

  assign advance = accept_first || operand_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_zero <= 1'b1;
      remaining_one <= 1'b0;
    end else if (issue) begin
      remaining_zero <= issue_count == 16'd0;
      remaining_one <= issue_count == 16'd1 && issue_op != OP_MACO;
    end else if (advance) begin
      remaining_zero <= remaining_one;
      remaining_one <= current_remaining == 17'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      current_remaining <= issue_op == OP_MACO ? {issue_count, 1'b0} : {1'b0, issue_count};
      current_row <= issue_instruction[41:32];
      current_operand_row <= issue_instruction[31:24];
    end else begin
      if (advance)
        current_remaining <= current_remaining - 17'd1;
      if (accept_first)
        current_row <= current_row + 10'd2;
      if (operand_read) begin
        current_row <= current_row + 10'd1;
        current_operand_row <= current_operand_row + 8'd1;
      end
    end
  end

  // MAC issue
  logic operand_second;

  always_ff @(posedge clk) begin
    if (!rst_n || issue)
      operand_second <= 1'b0;
    else if (operand_read)
      operand_second <= !operand_second;
  end

  assign mac_issue_valid = accept_first && !op_load || accept_second && !burst_load || operand_read;
  assign mac_issue_source = operand_read;
  assign mac_issue_first = operand_read ? !operand_second : accept_first;
  assign mac_issue_row = accept_second ? burst_row : current_row;

  // weight load, written from the router register in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_write_valid <= 1'b0;
    else
      weight_write_valid <= accept_first && op_load || accept_second && burst_load;
  end

  always_ff @(posedge clk)
    weight_write_row <= accept_second ? burst_row : current_row;

  // STORE token. It rides with the second word of the last accepted burst,
  // or goes alone when no word is owed. No later word can enter before it
  // because later bursts and MACO reads wait for that second word. The
  // result buffer holds two stored vectors until their macro write, so a
  // STORE issues while fewer than two of its tokens are owed: pending here,
  // in the MAC pipeline or waiting in the result buffer.
  logic       token_pending;
  logic       store_issue;
  logic [5:0] token_vector;
  logic [1:0] stores_owed;

  assign store_issue = op_store && !token_pending && !stores_owed[1];
  assign mac_token_valid = store_issue && (!burst_open || accept_second) || token_pending && accept_second;
  assign mac_token_vector = token_pending ? token_vector : current_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
    end else if (store_issue && burst_open && !accept_second) begin
      token_pending <= 1'b1;
    end else if (accept_second) begin
      token_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (store_issue)
      token_vector <= current_vector;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stores_owed <= '0;
    else
      stores_owed <= stores_owed + 2'(store_issue) - 2'(store_written);
  end

  // LOOP, with one counter: loaded from the count when reached at zero
  logic [15:0] loop_counter;
  logic        loop_zero;
  logic        loop_one;
  logic        count_nonzero;

  assign jump = op_loop && (loop_zero ? count_nonzero : !loop_one);
  assign jump_target = current_target;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      loop_counter <= '0;
      loop_zero <= 1'b1;
      loop_one <= 1'b0;
    end else if (op_loop) begin
      loop_counter <= loop_zero ? current_count : loop_counter - 16'd1;
      loop_zero <= loop_zero ? !count_nonzero : loop_one;
      loop_one <= loop_zero ? current_count == 16'd1 : loop_counter == 16'd2;
    end
  end

  always_ff @(posedge clk)
    if (issue)
      count_nonzero <= issue_count != 16'd0;

  // retirement
  logic quiet;

  assign quiet = stores_owed == 2'd0 && !burst_open;
  assign finish = op_finish && quiet;

  assign retire = op_load && (remaining_zero && !burst_open || remaining_one && accept_first)
               || op_stream && !op_load && (remaining_zero || remaining_one && accept_first)
               || op_operand && (remaining_zero || remaining_one && operand_read)
               || store_issue
               || finish
               || op_loop
               || op_other;

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      running_half <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      running_half <= request_half;
      done <= 1'b0;
    end else if (finish) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  // counters of the last LDW, MACD or MACO, counting its issue and retire
  // cycles both
  logic [31:0] elapsed;
  logic        first_cycle;
  logic        counted;

  assign counted = op_stream || op_operand;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_cycle <= 1'b0;
    else
      first_cycle <= issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || first_cycle)
      elapsed <= 32'd2;
    else
      elapsed <= elapsed + 32'd1;
  end

  // The counters are copied one cycle after the retirement, to keep the
  // retire decision off their load enables.
  logic        retired;
  logic [31:0] retired_cycles;
  logic [15:0] retired_bursts;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retired <= 1'b0;
    else
      retired <= retire && counted;
  end

  always_ff @(posedge clk) begin
    retired_cycles <= first_cycle ? 32'd1 : elapsed;
    retired_bursts <= current_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_valid) begin
      last_cycles <= '0;
      last_bursts <= '0;
    end else if (retired) begin
      last_cycles <= retired_cycles;
      last_bursts <= 32'(retired_bursts);
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_start_refused <= 1'b0;
      event_stream_dropped <= 1'b0;
      event_poison_weights <= 1'b0;
    end else begin
      event_start_refused <= start_refused;
      event_stream_dropped <= stream_next_first && !accept_first;
      event_poison_weights <= weight_write_valid && stream_word_valid && stream_word_poison;
    end
  end

endmodule
