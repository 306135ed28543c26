`timescale 1ns/1ps
// Transaction-level reference model of icefall_ndp
package icefall_ndp_model_pkg;

  // burst of eight 72-bit beats, beat b in [72b+71:72b], check byte in [72b+71:72b+64]
  typedef bit [575:0] burst_t;

  typedef enum int {
    D_NONE,
    D_REF,
    D_WR_CONFIG,
    D_WR_INSTR,
    D_WR_OPERAND,
    D_WR_OTHER,
    D_RD_RESULT,
    D_RD_STATUS,
    D_RD_STREAM,
    D_RD_OTHER
  } desc_kind_t;

  typedef struct {
    desc_kind_t kind;
    int         bank;
    int         index;
    int         location;
  } desc_t;

  typedef enum int {
    OP_NOP    = 0,
    OP_LDW    = 1,
    OP_MACD   = 2,
    OP_MACO   = 3,
    OP_STORE  = 4,
    OP_LOOP   = 5,
    OP_FINISH = 6
  } opcode_t;

  localparam int WIN_CONFIG  = 0;
  localparam int WIN_INSTR   = 1;
  localparam int WIN_OPERAND = 2;
  localparam int WIN_RESULT  = 3;
  localparam int WIN_STREAM  = 4;
  localparam int REG_RL      = 8;

  localparam int RL_MIN = 24;

  // ECC classes of one beat
  localparam int ECC_CLEAN         = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  // Hsiao (72,64) columns

  // The pure functions of this package are kept out of line because inlining
  // them at every call made the simulator's C++ too large to build.

  function automatic bit [7:0] hsiao_column(int bit_index);
    /* verilator no_inline_task */
    bit [7:0] heavy [8] = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    int found;
    if (bit_index >= 56)
      return heavy[bit_index - 56];
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == bit_index)
          return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic bit [7:0] hsiao_check(bit [63:0] data);
    /* verilator no_inline_task */
    bit [7:0] check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i])
        check ^= hsiao_column(i);
    return check;
  endfunction

  function automatic bit [71:0] hsiao_encode(bit [63:0] data);
    /* verilator no_inline_task */
    return {hsiao_check(data), data};
  endfunction

  // returns the ECC class and the corrected data
  function automatic int hsiao_decode(bit [71:0] word, output bit [63:0] data);
    /* verilator no_inline_task */
    bit [7:0] syndrome;
    data = word[63:0];
    syndrome = word[71:64] ^ hsiao_check(word[63:0]);
    if (syndrome == 0)
      return ECC_CLEAN;
    if ($countones(syndrome) == 1)
      return ECC_CORRECTED;
    for (int i = 0; i < 64; i++) begin
      if (hsiao_column(i) == syndrome) begin
        data[i] = ~data[i];
        return ECC_CORRECTED;
      end
    end
    return ECC_UNCORRECTABLE;
  endfunction

  // burst packing

  function automatic burst_t burst_from_words(bit [63:0] words [8]);
    /* verilator no_inline_task */
    burst_t burst;
    for (int b = 0; b < 8; b++)
      burst[72*b +: 72] = hsiao_encode(words[b]);
    return burst;
  endfunction

  function automatic burst_t burst_from_bytes(bit [7:0] bytes [64]);
    /* verilator no_inline_task */
    bit [63:0] words [8];
    for (int k = 0; k < 64; k++)
      words[k / 8][8*(k % 8) +: 8] = bytes[k];
    return burst_from_words(words);
  endfunction

  function automatic burst_t burst_random();
    /* verilator no_inline_task */
    bit [63:0] words [8];
    for (int b = 0; b < 8; b++)
      words[b] = {$urandom(), $urandom()};
    return burst_from_words(words);
  endfunction

  function automatic bit [63:0] make_instr(opcode_t op, int count = 0, int wbase = 0, int obase = 0,
                                           int vector = 0, int target = 0);
    bit [63:0] word = '0;
    word[63:60] = 4'(op);
    word[59:44] = 16'(count);
    word[41:32] = 10'(wbase);
    word[31:24] = 8'(obase);
    word[21:16] = 6'(vector);
    word[7:0]   = 8'(target);
    return word;
  endfunction

  function automatic bit [63:0] make_config_write(int address, bit [31:0] value);
    /* verilator no_inline_task */
    return {4'h1, 4'h0, 8'(address), 16'h0, value};
  endfunction

  function automatic bit [63:0] make_config_start(int half);
    /* verilator no_inline_task */
    return {4'h2, 28'h0, 31'h0, 1'(half)};
  endfunction

  function automatic bit [63:0] make_config_clear();
    /* verilator no_inline_task */
    return {4'h3, 60'h0};
  endfunction

  function automatic bit [31:0] make_window(int bank, int row, bit enable = 1);
    /* verilator no_inline_task */
    bit [31:0] value = '0;
    value[31]    = enable;
    value[27:24] = 4'(bank);
    value[17:0]  = 18'(row);
    return value;
  endfunction

  class icefall_ndp_model;

    // memories, with a known mask per byte (weights, operands) or per accumulator (results)
    bit [255:0]  weight        [1024];
    bit [31:0]   weight_known  [1024];
    bit [255:0]  operand       [256];
    bit [31:0]   operand_known [256];
    bit [1023:0] result        [64];
    bit [31:0]   result_known  [64];
    bit          vector_bad    [64];
    bit          vector_bad_known [64];
    bit [63:0]   instr         [2][256];
    bit          instr_known   [2][256];

    // core registers
    bit [31:0] window [5];
    int        read_latency;

    // phy_clk side copies and command state
    bit [31:0] phy_window [5];
    int        phy_read_latency;
    bit        row_open [16];
    int        open_row [16];
    bit        mpr_enable;
    int        mpr_page;

    // sequencer
    bit        running;
    bit        done;
    int        half;
    bit        half_known;
    int        pc;
    int        loop_counter;
    bit        half_bad [2];
    bit        half_bad_known [2];
    bit        sequencer_known;
    int        wait_remaining;
    int        wait_burst;
    opcode_t   wait_op;
    bit [63:0] wait_instr;
    int        last_bursts;
    bit        last_bursts_known;

    // accumulators
    bit [31:0] acc [32];
    bit [31:0] acc_known;
    bit        acc_poisoned;
    bit        acc_poisoned_known;

    // sticky flags
    bit poison_config;
    bit poison_instr;
    bit poison_weights;
    bit poison_operands;
    bit rl_rejected;
    bit start_refused;
    bit result_late;
    bit flags_known;
    bit result_late_known;

    // counters, in status word order
    typedef enum int {
      C_HOST_CORRECTED, C_HOST_UNCORRECTABLE, C_DRAM_CORRECTED, C_DRAM_UNCORRECTABLE,
      C_HOST_OVERRUNS, C_DRAM_OVERRUNS, C_HOST_UNPAIRED, C_DRAM_UNPAIRED,
      C_BURSTS_DROPPED, C_DESCRIPTORS_DROPPED, C_INSTR_DROPPED, C_CONFIG_DROPPED,
      C_STREAM_DROPPED, C_RESYNCS, C_REF_MISMATCHES, C_LATE_RESULTS,
      C_COUNT
    } counter_t;
    bit [15:0] counter       [C_COUNT];
    bit        counter_known [C_COUNT];
    bit        resync;
    bit        resync_known;
    bit        dropping;
    int        queued_bursts;
    int        withheld_descriptors;

    string log_prefix = "model";

    function new();
    /* verilator no_inline_task */
      for (int r = 0; r < 1024; r++)
        weight_known[r] = '0;
      for (int r = 0; r < 256; r++)
        operand_known[r] = '0;
      for (int v = 0; v < 64; v++) begin
        result_known[v] = '0;
        vector_bad_known[v] = 0;
      end
      for (int h = 0; h < 2; h++)
        for (int i = 0; i < 256; i++)
          instr_known[h][i] = 0;
      core_reset();
      phy_reset();
      for (int h = 0; h < 2; h++)
        half_bad_known[h] = 0;
      for (int c = 0; c < C_COUNT; c++)
        counter_known[c] = 0;
      flags_known = 0;
      result_late_known = 0;
      resync_known = 0;
    endfunction

    // resets

    function void core_reset();
    /* verilator no_inline_task */
      window[WIN_CONFIG]  = 32'h8F03FFFF;
      window[WIN_INSTR]   = 0;
      window[WIN_OPERAND] = 0;
      window[WIN_RESULT]  = 0;
      window[WIN_STREAM]  = 0;
      read_latency = RL_MIN;
      running = 0;
      done = 0;
      half = 0;
      half_known = 0;
      pc = 0;
      loop_counter = 0;
      sequencer_known = 1;
      wait_remaining = 0;
      last_bursts = 0;
      last_bursts_known = 1;
      for (int j = 0; j < 32; j++)
        acc[j] = 0;
      acc_known = '1;
      acc_poisoned = 0;
      acc_poisoned_known = 1;
      poison_config = 0;
      poison_instr = 0;
      poison_weights = 0;
      poison_operands = 0;
      rl_rejected = 0;
      start_refused = 0;
      flags_known = 1;
      // the reset values of the half marks are not given, so they are not judged until rewritten
      for (int h = 0; h < 2; h++)
        half_bad_known[h] = 0;
      // traffic around the reset moves the counters in ways that depend on timing
      for (int c = 0; c < C_COUNT; c++)
        if (c != C_LATE_RESULTS)
          counter_known[c] = 0;
      resync_known = 0;
      dropping = 1;
      queued_bursts = 0;
      withheld_descriptors = 0;
    endfunction

    function void phy_reset();
    /* verilator no_inline_task */
      for (int w = 0; w < 5; w++)
        phy_window[w] = (w == WIN_CONFIG) ? 32'h8F03FFFF : 32'h0;
      phy_read_latency = RL_MIN;
      for (int b = 0; b < 16; b++) begin
        row_open[b] = 0;
        open_row[b] = 0;
      end
      mpr_enable = 0;
      mpr_page = 0;
      counter[C_LATE_RESULTS] = 0;
      counter_known[C_LATE_RESULTS] = 0;
      result_late_known = 0;
      for (int c = 0; c < C_COUNT; c++)
        counter_known[c] = 0;
      resync_known = 0;
      dropping = 1;
      queued_bursts = 0;
      withheld_descriptors = 0;
    endfunction

    // A lane reset drops whatever the front held, and the sequencer may have
    // taken some of the lost stream bursts. A core reset alone keeps
    // result_late and late_results known, because they live on the phy_clk
    // side and move only by the result reads that never launched.
    function void lane_reset(bit keep_late = 0);
    /* verilator no_inline_task */
      for (int c = 0; c < C_COUNT; c++)
        if (!(keep_late && c == C_LATE_RESULTS))
          counter_known[c] = 0;
      resync_known = 0;
      if (!keep_late)
        result_late_known = 0;
      dropping = 1;
      queued_bursts = 0;
      withheld_descriptors = 0;
    endfunction

    // A core reset that no burst outlives leaves the front and ECC counters at
    // zero, because the core flushes the lane buffers when it comes back.
    function void quiet_core_reset();
    /* verilator no_inline_task */
      counter_t quiet [8] = '{C_HOST_CORRECTED, C_HOST_UNCORRECTABLE, C_DRAM_CORRECTED, C_DRAM_UNCORRECTABLE,
                              C_HOST_OVERRUNS, C_DRAM_OVERRUNS, C_HOST_UNPAIRED, C_DRAM_UNPAIRED};
      foreach (quiet[i]) begin
        counter[quiet[i]] = 0;
        counter_known[quiet[i]] = 1;
      end
    endfunction

    // A reset that no burst, descriptor or read outlives moves the counters
    // in a known way. A core reset clears the core's counters, and every reset
    // puts the router into resynchronization until the next REF.
    function void settled_reset(int which);
    /* verilator no_inline_task */
      bit known [C_COUNT];
      bit late_known = result_late_known;
      bit was_dropping = dropping;
      for (int c = 0; c < C_COUNT; c++)
        known[c] = counter_known[c];
      case (which)
        0: begin
          core_reset();
          for (int c = 0; c < C_COUNT; c++)
            if (c != C_LATE_RESULTS) begin
              counter[c] = 0;
              counter_known[c] = 1;
            end
        end
        1: begin
          phy_reset();
          for (int c = 0; c < C_COUNT; c++)
            counter_known[c] = known[c];
          counter[C_LATE_RESULTS] = 0;
          counter_known[C_LATE_RESULTS] = 1;
          result_late = 0;
          result_late_known = 1;
          if (!was_dropping)
            bump(C_RESYNCS);
        end
        default: begin
          lane_reset();
          for (int c = 0; c < C_COUNT; c++)
            counter_known[c] = known[c];
          result_late_known = late_known;
          if (!was_dropping)
            bump(C_RESYNCS);
        end
      endcase
      resync = 1;
      resync_known = 1;
    endfunction

    // Traffic whose fate is decided by timing the bench does not control
    // leaves the accumulators and the sequencer position unknown. A stream
    // burst cut by a reset reaches the accumulators as poisoned, so the bad
    // flag of the next stored vector is unknown too.
    function void forget_sequencer();
    /* verilator no_inline_task */
      sequencer_known = 0;
      acc_known = '0;
      acc_poisoned_known = 0;
      last_bursts_known = 0;
    endfunction

    // the bench calls this once the core has settled after a REF
    function void ref_passed();
    /* verilator no_inline_task */
      if (withheld_descriptors > 0) begin
        bump(C_REF_MISMATCHES);
        counter[C_DESCRIPTORS_DROPPED] = counter[C_DESCRIPTORS_DROPPED] + 16'(withheld_descriptors);
        withheld_descriptors = 0;
      end
      resync = 0;
      resync_known = 1;
      dropping = 0;
    endfunction

    // An unpaired marker makes the front discard its words until a gap, and
    // the router drops every burst and descriptor until the next REF.
    function void front_unpaired(bit host_front);
    /* verilator no_inline_task */
      bump(host_front ? C_HOST_UNPAIRED : C_DRAM_UNPAIRED);
      drop_withheld();
      if (!dropping)
        bump(C_RESYNCS);
      dropping = 1;
      resync = 1;
      resync_known = 1;
    endfunction

    // An overrun puts the front out of step as an unpaired marker does. How
    // often it counts depends on the core cycles that saw a lane overrun, so
    // the bench judges that counter.
    function void front_overrun(bit host_front);
    /* verilator no_inline_task */
      counter_known[host_front ? C_HOST_OVERRUNS : C_DRAM_OVERRUNS] = 0;
      drop_withheld();
      if (!dropping)
        bump(C_RESYNCS);
      dropping = 1;
      resync = 1;
      resync_known = 1;
    endfunction

    // A WR or RD whose burst never comes. Its descriptor waits in the router
    // queue until the next REF check or resync clears and counts it. The
    // bench sends no other burst on that front in between, because that
    // burst would take the waiting descriptor.
    function void burst_withheld();
    /* verilator no_inline_task */
      if (dropping)
        bump(C_DESCRIPTORS_DROPPED);
      else
        withheld_descriptors++;
    endfunction

    function void drop_withheld();
    /* verilator no_inline_task */
      counter[C_DESCRIPTORS_DROPPED] = counter[C_DESCRIPTORS_DROPPED] + 16'(withheld_descriptors);
      withheld_descriptors = 0;
    endfunction

    // a burst that the front discarded; only its descriptor reaches the router
    function void burst_lost();
    /* verilator no_inline_task */
      bump(C_DESCRIPTORS_DROPPED);
    endfunction

    // result reads that launched without their data
    function void results_late(int count);
    /* verilator no_inline_task */
      counter[C_LATE_RESULTS] = counter[C_LATE_RESULTS] + 16'(count);
      result_late = 1;
    endfunction

    // the bench calls this when the window map and RL copy is known to have landed
    function void phy_copy();
    /* verilator no_inline_task */
      for (int w = 0; w < 5; w++)
        phy_window[w] = window[w];
      phy_read_latency = read_latency;
    endfunction

    // commands

    function bit window_match(int w, int bank);
    /* verilator no_inline_task */
      bit [31:0] value = phy_window[w];
      return value[31] && value[27:24] == 4'(bank) && row_open[bank] && open_row[bank] == int'(value[17:0]);
    endfunction

    function desc_t command(bit act_n, bit [1:0] bg, bit [1:0] ba, bit [17:0] addr);
    /* verilator no_inline_task */
      desc_t d;
      int bank = {bg, ba};
      bit [2:0] rcw = addr[16:14];
      d.kind = D_NONE;
      d.bank = bank;
      d.index = addr[9:3];
      d.location = ba;
      if (!act_n) begin
        row_open[bank] = 1;
        open_row[bank] = addr;
        return d;
      end
      case (rcw)
        3'b000: begin
          if (bg[0] == 0 && ba == 2'd3) begin
            mpr_enable = addr[2];
            mpr_page = addr[1:0];
          end
        end
        3'b001: d.kind = D_REF;
        3'b010: begin
          if (addr[10])
            for (int b = 0; b < 16; b++)
              row_open[b] = 0;
          else
            row_open[bank] = 0;
        end
        3'b100: begin
          if (!mpr_enable) begin
            if (window_match(WIN_CONFIG, bank))
              d.kind = D_WR_CONFIG;
            else if (window_match(WIN_INSTR, bank))
              d.kind = D_WR_INSTR;
            else if (window_match(WIN_OPERAND, bank))
              d.kind = D_WR_OPERAND;
            else
              d.kind = D_WR_OTHER;
          end
          if (addr[10])
            row_open[bank] = 0;
        end
        3'b101: begin
          if (mpr_enable)
            d.kind = (mpr_page == 3) ? D_RD_STATUS : D_RD_OTHER;
          else if (window_match(WIN_RESULT, bank))
            d.kind = D_RD_RESULT;
          else if (window_match(WIN_STREAM, bank))
            d.kind = D_RD_STREAM;
          else
            d.kind = D_RD_OTHER;
          if (addr[10])
            row_open[bank] = 0;
        end
        default: ;
      endcase
      return d;
    endfunction

    // front decode of one burst: data words, per-beat known flags, and poison
    function void decode_burst(burst_t raw, bit host_front, output bit [63:0] words [8],
                               output bit [7:0] beat_ok, output bit poisoned);
      poisoned = 0;
      for (int b = 0; b < 8; b++) begin
        int result_class = hsiao_decode(raw[72*b +: 72], words[b]);
        beat_ok[b] = 1;
        if (result_class == ECC_CORRECTED)
          bump(host_front ? C_HOST_CORRECTED : C_DRAM_CORRECTED);
        if (result_class == ECC_UNCORRECTABLE) begin
          bump(host_front ? C_HOST_UNCORRECTABLE : C_DRAM_UNCORRECTABLE);
          beat_ok[b] = 0;
          poisoned = 1;
        end
      end
    endfunction

    function void bump(counter_t c);
    /* verilator no_inline_task */
      counter[c] = counter[c] + 1;
    endfunction

    function void router_drop();
    /* verilator no_inline_task */
      bump(C_DESCRIPTORS_DROPPED);
      bump(C_BURSTS_DROPPED);
    endfunction

    // host-side burst paired with its write descriptor; too_close marks a burst
    // that the bench sent inside the spacing that the engine needs
    function void host_burst(desc_t d, burst_t raw, bit too_close = 0);
    /* verilator no_inline_task */
      bit [63:0] words [8];
      bit [7:0] beat_ok;
      bit poisoned;
      decode_burst(raw, 1, words, beat_ok, poisoned);
      if (dropping) begin
        router_drop();
        return;
      end
      case (d.kind)
        D_WR_CONFIG: config_packet(words, poisoned, too_close);
        D_WR_INSTR: instr_burst(d.index, words, poisoned, too_close);
        D_WR_OPERAND: begin
          for (int r = 0; r < 2; r++) begin
            int row = 2 * d.index + r;
            for (int j = 0; j < 32; j++) begin
              int k = 32 * r + j;
              operand[row][8*j +: 8] = words[k / 8][8*(k % 8) +: 8];
              operand_known[row][j] = beat_ok[k / 8];
            end
          end
          if (poisoned)
            poison_operands = 1;
        end
        default: ;
      endcase
    endfunction

    // command pairs

    function bit takes_descriptor(desc_t d);
    /* verilator no_inline_task */
      return d.kind != D_NONE;
    endfunction

    function bit host_side(desc_t d);
    /* verilator no_inline_task */
      return d.kind inside {D_WR_CONFIG, D_WR_INSTR, D_WR_OPERAND, D_WR_OTHER};
    endfunction

    function bit is_pair(desc_t first, desc_t second);
    /* verilator no_inline_task */
      return takes_descriptor(first) && takes_descriptor(second);
    endfunction

    // A burst that reaches the router while it drops and finds no descriptor
    // of its own: the front still decodes it.
    function void burst_unpaired(bit host_front, burst_t raw);
    /* verilator no_inline_task */
      bit [63:0] words [8];
      bit [7:0] beat_ok;
      bit poisoned;
      decode_burst(raw, host_front, words, beat_ok, poisoned);
      bump(C_BURSTS_DROPPED);
    endfunction

    // A WR or RD whose descriptor still waits in a router queue when a pair
    // descriptor arrives, so its burst never reaches its target.
    function void burst_queued(bit host_front, burst_t raw);
    /* verilator no_inline_task */
      bit [63:0] words [8];
      bit [7:0] beat_ok;
      bit poisoned;
      decode_burst(raw, host_front, words, beat_ok, poisoned);
      queued_bursts++;
    endfunction

    // Two commands with descriptors in one cycle. The pair descriptor counts
    // as two, clears the queues and drops every burst until the next REF, its
    // own bursts among them. With counted clear it found the descriptor FIFO
    // not ready, and only the bursts are dropped, by a router that is
    // resynchronizing already.
    function void command_pair(desc_t first, burst_t first_burst, desc_t second, burst_t second_burst,
                               bit counted = 1);
    /* verilator no_inline_task */
      if (counted) begin
        counter[C_DESCRIPTORS_DROPPED] = counter[C_DESCRIPTORS_DROPPED] + 16'(2 + queued_bursts);
        counter[C_BURSTS_DROPPED] = counter[C_BURSTS_DROPPED] + 16'(queued_bursts);
        queued_bursts = 0;
        drop_withheld();
        if (!dropping)
          bump(C_RESYNCS);
        dropping = 1;
        resync = 1;
        resync_known = 1;
      end
      if (first.kind != D_REF)
        burst_unpaired(host_side(first), first_burst);
      if (second.kind != D_REF)
        burst_unpaired(host_side(second), second_burst);
    endfunction

    function void dram_burst(desc_t d, burst_t raw);
    /* verilator no_inline_task */
      bit [63:0] words [8];
      bit [7:0] beat_ok;
      bit poisoned;
      decode_burst(raw, 0, words, beat_ok, poisoned);
      if (dropping) begin
        router_drop();
        return;
      end
      if (d.kind == D_RD_STREAM)
        stream_burst(words, beat_ok, poisoned);
    endfunction

    // configuration

    function void config_packet(bit [63:0] words [8], bit poisoned, bit too_close);
    /* verilator no_inline_task */
      if (too_close) begin
        bump(C_CONFIG_DROPPED);
        return;
      end
      if (poisoned) begin
        poison_config = 1;
        return;
      end
      for (int i = 0; i < 8; i++) begin
        bit [63:0] word = words[i];
        case (word[63:60])
          4'd1: begin
            int address = word[55:48];
            if (address <= WIN_STREAM)
              window[address] = word[31:0];
            else if (address == REG_RL) begin
              if (word[5:0] < RL_MIN)
                rl_rejected = 1;
              else
                read_latency = word[5:0];
            end
          end
          4'd2: start(word[0]);
          4'd3: clear();
          default: ;
        endcase
      end
    endfunction

    function void clear();
    /* verilator no_inline_task */
      poison_config = 0;
      poison_instr = 0;
      poison_weights = 0;
      poison_operands = 0;
      rl_rejected = 0;
      start_refused = 0;
      result_late = 0;
      flags_known = 1;
      result_late_known = 1;
      last_bursts = 0;
      last_bursts_known = 1;
      for (int c = 0; c < C_COUNT; c++) begin
        counter[c] = 0;
        counter_known[c] = 1;
      end
    endfunction

    // instruction buffer

    function void instr_burst(int index, bit [63:0] words [8], bit poisoned, bit too_close);
    /* verilator no_inline_task */
      int target_half = (index >> 5) & 1;
      int base = 8 * (index & 31);
      if (too_close || (running && target_half == half)) begin
        bump(C_INSTR_DROPPED);
        half_bad[target_half] = 1;
        half_bad_known[target_half] = 1;
        return;
      end
      if (poisoned) begin
        poison_instr = 1;
        half_bad[target_half] = 1;
        half_bad_known[target_half] = 1;
        return;
      end
      for (int i = 0; i < 8; i++) begin
        instr[target_half][base + i] = words[i];
        instr_known[target_half][base + i] = 1;
      end
      if (base == 0) begin
        half_bad[target_half] = 0;
        half_bad_known[target_half] = 1;
      end
    endfunction

    // sequencer

    function void start(int start_half);
    /* verilator no_inline_task */
      if (running || !half_bad_known[start_half] || half_bad[start_half]) begin
        if (!half_bad_known[start_half])
          $display("%s: start of half %0d with an unknown mark", log_prefix, start_half);
        start_refused = 1;
        return;
      end
      running = 1;
      done = 0;
      half = start_half;
      half_known = 1;
      pc = 0;
      step();
    endfunction

    function bit [7:0] weight_byte(int row, int j, output bit known);
    /* verilator no_inline_task */
      known = weight_known[row % 1024][j];
      return weight[row % 1024][8*j +: 8];
    endfunction

    // one burst of MAC, bytes and their known flags already taken
    function void mac_burst(bit [7:0] bytes [64], bit [63:0] byte_known, int wbase, int n);
    /* verilator no_inline_task */
      for (int k = 0; k < 64; k++) begin
        bit w_known;
        int row = (wbase + 2 * n + k / 32) % 1024;
        bit [7:0] w = weight_byte(row, k % 32, w_known);
        int product = $signed(bytes[k]) * $signed(w);
        acc[k % 32] = acc[k % 32] + 32'(product);
        if (!w_known || !byte_known[k])
          acc_known[k % 32] = 0;
      end
    endfunction

    // runs until the program waits for a stream burst, stops, or leaves the known instructions
    function void step();
    /* verilator no_inline_task */
      int steps = 0;
      while (running && wait_remaining == 0) begin
        bit [63:0] word;
        int count;
        opcode_t op;
        if (!instr_known[half][pc]) begin
          $display("%s: sequencer reached unwritten instruction %0d of half %0d", log_prefix, pc, half);
          forget_sequencer();
          return;
        end
        word = instr[half][pc];
        count = word[59:44];
        steps++;
        if (steps > 100000) begin
          $display("%s: program does not end", log_prefix);
          forget_sequencer();
          return;
        end
        case (word[63:60])
          4'd1, 4'd2: begin
            if (count == 0) begin
              last_bursts = 0;
              last_bursts_known = 1;
              pc++;
            end else begin
              wait_op = opcode_t'(word[63:60]);
              wait_instr = word;
              wait_remaining = count;
              wait_burst = 0;
            end
          end
          4'd3: begin
            for (int n = 0; n < count; n++) begin
              bit [7:0] bytes [64];
              bit [63:0] known;
              for (int k = 0; k < 64; k++) begin
                int row = (int'(word[31:24]) + 2 * n + k / 32) % 256;
                bytes[k] = operand[row][8*(k % 32) +: 8];
                known[k] = operand_known[row][k % 32];
              end
              mac_burst(bytes, known, word[41:32], n);
            end
            last_bursts = count;
            last_bursts_known = 1;
            pc++;
          end
          4'd4: begin
            int v = word[21:16];
            for (int j = 0; j < 32; j++) begin
              result[v][32*j +: 32] = acc[j];
              acc[j] = 0;
            end
            result_known[v] = acc_known;
            acc_known = '1;
            vector_bad[v] = acc_poisoned || poison_weights || poison_operands;
            vector_bad_known[v] = acc_poisoned_known;
            acc_poisoned = 0;
            acc_poisoned_known = 1;
            pc++;
          end
          4'd5: begin
            if (loop_counter == 0) begin
              if (count == 0)
                pc++;
              else begin
                loop_counter = count;
                pc = word[7:0];
              end
            end else if (loop_counter == 1) begin
              loop_counter = 0;
              pc++;
            end else begin
              loop_counter--;
              pc = word[7:0];
            end
          end
          4'd6: begin
            done = 1;
            running = 0;
          end
          default: pc++;
        endcase
        pc = pc % 256;
      end
    endfunction

    function void stream_burst(bit [63:0] words [8], bit [7:0] beat_ok, bit poisoned);
    /* verilator no_inline_task */
      bit [7:0] bytes [64];
      bit [63:0] known;
      if (!running || wait_remaining == 0) begin
        bump(C_STREAM_DROPPED);
        return;
      end
      for (int k = 0; k < 64; k++) begin
        bytes[k] = words[k / 8][8*(k % 8) +: 8];
        known[k] = beat_ok[k / 8];
      end
      if (wait_op == OP_LDW) begin
        for (int r = 0; r < 2; r++) begin
          int row = (int'(wait_instr[41:32]) + 2 * wait_burst + r) % 1024;
          for (int j = 0; j < 32; j++) begin
            weight[row][8*j +: 8] = bytes[32*r + j];
            weight_known[row][j] = known[32*r + j];
          end
        end
        if (poisoned)
          poison_weights = 1;
      end else begin
        mac_burst(bytes, known, wait_instr[41:32], wait_burst);
        if (poisoned)
          acc_poisoned = 1;
      end
      wait_burst++;
      wait_remaining--;
      if (wait_remaining == 0) begin
        last_bursts = wait_burst;
        last_bursts_known = 1;
        pc++;
        step();
      end
    endfunction

    // the bench found the sequencer stopped after traffic it could not follow
    function void sequencer_stopped(bit done_value);
    /* verilator no_inline_task */
      running = 0;
      done = done_value;
      wait_remaining = 0;
      loop_counter = 0;
      sequencer_known = 1;
      for (int j = 0; j < 32; j++)
        acc[j] = 0;
      acc_known = '1;
      acc_poisoned = 0;
      acc_poisoned_known = 1;
    endfunction

    function bit waiting_for_stream();
    /* verilator no_inline_task */
      return running && wait_remaining > 0;
    endfunction

    // results and status

    // one half of a result vector as eight code words, and which beats can be judged
    function void result_beats(int v, int h, output bit [71:0] beats [8], output bit [7:0] judged);
    /* verilator no_inline_task */
      for (int i = 0; i < 8; i++) begin
        bit [63:0] data = result[v][512*h + 64*i +: 64];
        beats[i] = hsiao_encode(data);
        judged[i] = result_known[v][16*h + 2*i] && result_known[v][16*h + 2*i + 1];
      end
    endfunction

    function void status_words(int location, output bit [63:0] words [8], output bit [63:0] judged [8]);
    /* verilator no_inline_task */
      for (int i = 0; i < 8; i++) begin
        words[i] = '0;
        judged[i] = '1;
      end
      if (location != 0)
        return;

      // word 0
      words[0][0] = done;
      words[0][1] = running;
      words[0][2] = half[0];
      words[0][3] = half_bad[0];
      words[0][4] = half_bad[1];
      words[0][8] = poison_config;
      words[0][9] = poison_instr;
      words[0][10] = poison_weights;
      words[0][11] = poison_operands;
      words[0][12] = rl_rejected;
      words[0][13] = start_refused;
      words[0][14] = result_late;
      words[0][15] = resync;
      words[0][29:24] = 6'(phy_read_latency);
      if (!sequencer_known)
        judged[0][2:0] = '0;
      if (!half_known)
        judged[0][2] = 0;
      if (!half_bad_known[0])
        judged[0][3] = 0;
      if (!half_bad_known[1])
        judged[0][4] = 0;
      if (!flags_known)
        judged[0][13:8] = '0;
      if (!result_late_known)
        judged[0][14] = 0;
      if (!resync_known)
        judged[0][15] = 0;
      // the program counter's value after FINISH or LOOP is not pinned down
      judged[0][23:16] = '0;

      // word 1: cycles are judged by the bench, bursts here
      words[1][63:32] = last_bursts;
      judged[1][31:0] = '0;
      if (!last_bursts_known)
        judged[1][63:32] = '0;

      // word 2
      for (int v = 0; v < 64; v++) begin
        words[2][v] = vector_bad[v];
        judged[2][v] = vector_bad_known[v];
      end

      // words 3 to 6
      for (int c = 0; c < C_COUNT; c++) begin
        words[3 + c / 4][16*(c % 4) +: 16] = counter[c];
        if (!counter_known[c])
          judged[3 + c / 4][16*(c % 4) +: 16] = '0;
      end
    endfunction

    function void status_beats(int location, output bit [71:0] beats [8], output bit [71:0] judged [8]);
    /* verilator no_inline_task */
      bit [63:0] words [8];
      bit [63:0] word_judged [8];
      status_words(location, words, word_judged);
      for (int i = 0; i < 8; i++) begin
        beats[i] = hsiao_encode(words[i]);
        // the check byte depends on every bit, so it is judged only with the whole word
        judged[i] = {(word_judged[i] == '1) ? 8'hFF : 8'h00, word_judged[i]};
      end
    endfunction

  endclass

endpackage
