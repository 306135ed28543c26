diff -ruN a/model/icefall_ndp_model_pkg.sv b/model/icefall_ndp_model_pkg.sv
--- a/model/icefall_ndp_model_pkg.sv
+++ b/model/icefall_ndp_model_pkg.sv
@@ -239,6 +239,7 @@
     bit        resync;
     bit        resync_known;
     bit        dropping;
+    int        queued_bursts;
 
     string log_prefix = "model";
 
@@ -306,6 +307,8 @@
         if (c != C_LATE_RESULTS)
           counter_known[c] = 0;
       resync_known = 0;
+      dropping = 1;
+      queued_bursts = 0;
     endfunction
 
     function void phy_reset();
@@ -325,6 +328,8 @@
       for (int c = 0; c < C_COUNT; c++)
         counter_known[c] = 0;
       resync_known = 0;
+      dropping = 1;
+      queued_bursts = 0;
     endfunction
 
     // A lane reset drops whatever the front held, and the sequencer may have
@@ -335,6 +340,8 @@
         counter_known[c] = 0;
       resync_known = 0;
       result_late_known = 0;
+      dropping = 1;
+      queued_bursts = 0;
     endfunction
 
     // A core reset that no burst outlives leaves the front and ECC counters at
@@ -349,6 +356,49 @@
       end
     endfunction
 
+    // A reset that no burst, descriptor or read outlives moves the counters
+    // in a known way. A core reset clears the core's counters, and every reset
+    // puts the router into resynchronization until the next REF.
+    function void settled_reset(int which);
+    /* verilator no_inline_task */
+      bit known [C_COUNT];
+      bit late_known = result_late_known;
+      bit was_dropping = dropping;
+      for (int c = 0; c < C_COUNT; c++)
+        known[c] = counter_known[c];
+      case (which)
+        0: begin
+          core_reset();
+          for (int c = 0; c < C_COUNT; c++)
+            if (c != C_LATE_RESULTS) begin
+              counter[c] = 0;
+              counter_known[c] = 1;
+            end
+        end
+        1: begin
+          phy_reset();
+          for (int c = 0; c < C_COUNT; c++)
+            counter_known[c] = known[c];
+          counter[C_LATE_RESULTS] = 0;
+          counter_known[C_LATE_RESULTS] = 1;
+          result_late = 0;
+          result_late_known = 1;
+          if (!was_dropping)
+            bump(C_RESYNCS);
+        end
+        default: begin
+          lane_reset();
+          for (int c = 0; c < C_COUNT; c++)
+            counter_known[c] = known[c];
+          result_late_known = late_known;
+          if (!was_dropping)
+            bump(C_RESYNCS);
+        end
+      endcase
+      resync = 1;
+      resync_known = 1;
+    endfunction
+
     // Traffic whose fate is decided by timing the bench does not control
     // leaves the accumulators and the sequencer position unknown. A stream
     // burst cut by a reset reaches the accumulators as poisoned, so the bad
@@ -542,6 +592,69 @@
       endcase
     endfunction
 
+    // command pairs
+
+    function bit takes_descriptor(desc_t d);
+    /* verilator no_inline_task */
+      return d.kind != D_NONE;
+    endfunction
+
+    function bit host_side(desc_t d);
+    /* verilator no_inline_task */
+      return d.kind inside {D_WR_CONFIG, D_WR_INSTR, D_WR_OPERAND, D_WR_OTHER};
+    endfunction
+
+    function bit is_pair(desc_t first, desc_t second);
+    /* verilator no_inline_task */
+      return takes_descriptor(first) && takes_descriptor(second);
+    endfunction
+
+    // A burst that reaches the router while it drops and finds no descriptor
+    // of its own: the front still decodes it.
+    function void burst_unpaired(bit host_front, burst_t raw);
+    /* verilator no_inline_task */
+      bit [63:0] words [8];
+      bit [7:0] beat_ok;
+      bit poisoned;
+      decode_burst(raw, host_front, words, beat_ok, poisoned);
+      bump(C_BURSTS_DROPPED);
+    endfunction
+
+    // A WR or RD whose descriptor still waits in a router queue when a pair
+    // descriptor arrives, so its burst never reaches its target.
+    function void burst_queued(bit host_front, burst_t raw);
+    /* verilator no_inline_task */
+      bit [63:0] words [8];
+      bit [7:0] beat_ok;
+      bit poisoned;
+      decode_burst(raw, host_front, words, beat_ok, poisoned);
+      queued_bursts++;
+    endfunction
+
+    // Two commands with descriptors in one cycle. The pair descriptor counts
+    // as two, clears the queues and drops every burst until the next REF, its
+    // own bursts among them. With counted clear it found the descriptor FIFO
+    // not ready, and only the bursts are dropped, by a router that is
+    // resynchronizing already.
+    function void command_pair(desc_t first, burst_t first_burst, desc_t second, burst_t second_burst,
+                               bit counted = 1);
+    /* verilator no_inline_task */
+      if (counted) begin
+        counter[C_DESCRIPTORS_DROPPED] = counter[C_DESCRIPTORS_DROPPED] + 16'(2 + queued_bursts);
+        counter[C_BURSTS_DROPPED] = counter[C_BURSTS_DROPPED] + 16'(queued_bursts);
+        queued_bursts = 0;
+        if (!dropping)
+          bump(C_RESYNCS);
+        dropping = 1;
+        resync = 1;
+        resync_known = 1;
+      end
+      if (first.kind != D_REF)
+        burst_unpaired(host_side(first), first_burst);
+      if (second.kind != D_REF)
+        burst_unpaired(host_side(second), second_burst);
+    endfunction
+
     function void dram_burst(desc_t d, burst_t raw);
     /* verilator no_inline_task */
       bit [63:0] words [8];
diff -ruN a/rtl/burst_router.sv b/rtl/burst_router.sv
--- a/rtl/burst_router.sv
+++ b/rtl/burst_router.sv
@@ -6,7 +6,8 @@
 // word follows its first. The router never stalls a front. After any reset,
 // overflow or pairing fault it drops bursts and descriptors until a REF passes
 // with both fronts idle, and at every such REF it clears and counts what is
-// left in the queues.
+// left in the queues. A pair descriptor, for two commands in one cycle, is
+// such a fault and counts as two dropped descriptors.
 module burst_router (
   input  logic         clk,
   input  logic         rst_n,
@@ -70,6 +71,7 @@
   logic       take_write;
   logic       take_read;
   logic       take_ref;
+  logic       take_pair;
 
   assign descriptor_ready = 1'b1;
   assign descriptor_kind = descriptor_data[11:10];
@@ -77,6 +79,7 @@
   assign take_write = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_WRITE;
   assign take_read = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_READ;
   assign take_ref = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_REF;
+  assign take_pair = descriptor_valid && descriptor_kind == DESCRIPTOR_KIND_PAIR;
 
   // queues; write entries hold {target, index}, read entries the target
   logic [9:0] write_queue [QUEUE_DEPTH];
@@ -130,6 +133,7 @@
                      || dram_front_in_reset
                      || host_event_resync
                      || dram_event_resync
+                     || take_pair
                      || overflow
                      || host_orphan
                      || dram_orphan
@@ -339,7 +343,7 @@
       event_resync <= enter_resync && !resync;
       event_ref_mismatch <= ref_check && !queues_empty;
       bursts_dropped <= 2'(host_first && !host_accept_first) + 2'(dram_first && !dram_accept_first);
-      descriptors_dropped <= (clear_queues ? queued : 6'd0) + 6'(descriptor_lost);
+      descriptors_dropped <= (clear_queues ? queued : 6'd0) + 6'(descriptor_lost) + {4'd0, take_pair, 1'b0};
     end
   end
 
diff -ruN a/rtl/command_decoder.sv b/rtl/command_decoder.sv
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -127,8 +127,8 @@
   end
 
   // MR3
-  // Both slots of a cycle see the MPR state from before the cycle. An MRS
-  // and a WR or RD in one cycle would break tMOD anyway.
+  // Slot 1 sees an MRS in slot 0 of its own cycle (slot1_mpr below), and of
+  // two MRS in one cycle the one in slot 1 is kept.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mpr_enable <= 1'b0;
@@ -184,7 +184,8 @@
 
   // access slot
   // Legal DDR4 timing allows one WR, RD or REF in a cycle. Should both slots
-  // carry one, slot 0 is decoded and slot 1 is dropped and flagged.
+  // carry one, the cycle pushes a single pair descriptor, on which the router
+  // resynchronizes. Open rows, MR3 and slot 0's result read decode as usual.
   logic        access_slot;
   logic        access_valid;
   logic        access_second;
@@ -263,6 +264,9 @@
         descriptor_target = DESCRIPTOR_TARGET_OPERAND;
       end
     end
+    if (access_second) begin
+      descriptor_kind = DESCRIPTOR_KIND_PAIR;
+    end
   end
 
   assign descriptor_valid = access_valid;
diff -ruN a/rtl/icefall_pkg.sv b/rtl/icefall_pkg.sv
--- a/rtl/icefall_pkg.sv
+++ b/rtl/icefall_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [1:0] DESCRIPTOR_KIND_WRITE = 2'd0;
   localparam logic [1:0] DESCRIPTOR_KIND_READ = 2'd1;
   localparam logic [1:0] DESCRIPTOR_KIND_REF = 2'd2;
+  localparam logic [1:0] DESCRIPTOR_KIND_PAIR = 2'd3;
 
   localparam logic [2:0] DESCRIPTOR_TARGET_NONE = 3'd0;
   localparam logic [2:0] DESCRIPTOR_TARGET_CONFIG = 3'd1;
diff -ruN a/tb/icefall_ndp_bench_pkg.sv b/tb/icefall_ndp_bench_pkg.sv
--- a/tb/icefall_ndp_bench_pkg.sv
+++ b/tb/icefall_ndp_bench_pkg.sv
@@ -51,6 +51,8 @@
     localparam longint SETTLE_PS = 80_000;
     localparam longint START_WAIT_PS = 60_000;
     localparam longint RESET_MIN_PS = 64_000;
+    localparam longint PAIR_PAIRED_LEAD_PS = 4_400;
+    localparam longint PAIR_LOST_LAG_PS = 50;
 
     icefall_ndp_model model;
 
@@ -105,6 +107,7 @@
     longint lane_last_cycle [18];
     longint next_free_cycle [2];
     longint front_last_word_ps [2];
+    longint burst_aligned_ps [2];
     int     lane_skew = 0;
     int     pre_idle_max = 2;
 
@@ -176,6 +179,7 @@
       longint last = 0;
       if (n < next_free_cycle[f])
         n = next_free_cycle[f];
+      burst_aligned_ps[f] = 0;
       for (int l = 0; l < 9; l++) begin
         int li = 9 * f + l;
         lane_event_t e;
@@ -193,6 +197,8 @@
         e.valid = 1;
         e.first = (l != broken_lane);
         lane_queue[li].add(e);
+        if (e.t > burst_aligned_ps[f])
+          burst_aligned_ps[f] = e.t;
         e.t = grid_ps(f, n + 1) + lane_offset_ps[li];
         e.data = lane_word(b, l, 1);
         e.valid = 1;
@@ -434,6 +440,9 @@
       bit     deselect;
       int     broken_lane;
       bit     lost;
+      bit     queued;
+      bit     ignored;
+      bit     uncounted;
     } command_t;
 
     int     command_sequence = 0;
@@ -460,6 +469,9 @@
       c.deselect = 0;
       c.broken_lane = -1;
       c.lost = 0;
+      c.queued = 0;
+      c.ignored = 0;
+      c.uncounted = 0;
       return c;
     endfunction
 
@@ -539,28 +551,40 @@
     endfunction
 
 
-    function void process_command(command_t c, int slot, longint t, longint k);
-      desc_t d;
+    // In a command pair the model counts both slots at once, and only a
+    // result or status read in slot 0 is served.
+    function void process_command(command_t c, desc_t d, int slot, longint t, longint k, bit pair = 0);
       int pre = (c.pre_idle >= 0) ? c.pre_idle : random_range(0, pre_idle_max);
-      d = model.command(c.act_n, c.bg, c.ba, c.addr);
       if (trace)
-        $display("edge %0d slot %0d: %s bank %0d index %0d", k, slot, d.kind.name(), d.bank, d.index);
+        $display("edge %0d slot %0d: %s bank %0d index %0d%s", k, slot, d.kind.name(), d.bank, d.index,
+                 pair ? " (pair)" : "");
       case (d.kind)
         D_WR_CONFIG, D_WR_INSTR, D_WR_OPERAND, D_WR_OTHER: begin
           last_burst_word_ps = schedule_burst(HOST, t + host_write_latency_ps, c.burst, pre, c.broken_lane);
-          if (c.broken_lane >= 0)
-            model.front_unpaired(1);
-          if (c.lost)
-            model.burst_lost();
-          else
-            model.host_burst(d, c.burst, c.too_close);
+          if (pair)
+            ;
+          else if (c.queued)
+            model.burst_queued(1, c.burst);
+          else begin
+            if (c.broken_lane >= 0)
+              model.front_unpaired(1);
+            if (c.lost)
+              model.burst_lost();
+            else
+              model.host_burst(d, c.burst, c.too_close);
+          end
         end
         D_RD_RESULT, D_RD_STATUS, D_RD_STREAM, D_RD_OTHER: begin
           last_burst_word_ps = schedule_burst(DRAM, t + dram_read_latency_ps, c.burst, pre);
-          model.dram_burst(d, c.burst);
+          if (pair)
+            ;
+          else if (c.queued)
+            model.burst_queued(0, c.burst);
+          else
+            model.dram_burst(d, c.burst);
           if (c.unanswered && d.kind == D_RD_RESULT)
             model.results_late(1);
-          else if (!c.unanswered && (d.kind == D_RD_RESULT || d.kind == D_RD_STATUS)) begin
+          else if (!c.unanswered && (d.kind == D_RD_RESULT || d.kind == D_RD_STATUS) && !(pair && slot == 1)) begin
             expect_read(d, slot, k, c.optional, c.unchecked);
             last_read_id = read_count;
           end
@@ -569,6 +593,20 @@
       endcase
     endfunction
 
+    // A command that the decoder, still in reset, never sees. The host sends
+    // its burst all the same, and the router drops it.
+    function void process_ignored(command_t c, longint t);
+      int pre = (c.pre_idle >= 0) ? c.pre_idle : random_range(0, pre_idle_max);
+      if (is_write(c)) begin
+        last_burst_word_ps = schedule_burst(HOST, t + host_write_latency_ps, c.burst, pre);
+        model.burst_unpaired(1, c.burst);
+      end
+      if (is_read(c)) begin
+        last_burst_word_ps = schedule_burst(DRAM, t + dram_read_latency_ps, c.burst, pre);
+        model.burst_unpaired(0, c.burst);
+      end
+    endfunction
+
     function bit is_read(command_t c);
       return c.valid && c.act_n && c.addr[16:14] == 3'b101;
     endfunction
@@ -587,24 +625,47 @@
     command_t train_second [$];
 
     function void capture_commands(longint k);
+      command_t c [2];
+      desc_t    d [2];
+      bit       taken [2];
+      bit       pair;
       if (raw_commands)
         return;
       for (int s = 0; s < 2; s++) begin
-        if (next_command[s].valid && commands_on && !next_command[s].deselect) begin
-          longint ck = 2 * k + s;
-          if (is_read(next_command[s])) begin
-            if (ck - last_read_ck < 4 && !next_command[s].too_close)
-              fail("bench schedule: reads closer than 4 CK");
-            last_read_ck = ck;
-          end
-          if (is_write(next_command[s])) begin
-            if (ck - last_write_ck < 4)
-              fail("bench schedule: writes closer than 4 CK");
-            last_write_ck = ck;
-          end
-          process_command(next_command[s], s, now_ps(), k);
-        end
+        c[s] = next_command[s];
+        taken[s] = c[s].valid && commands_on && !c[s].deselect;
+        d[s].kind = D_NONE;
       end
+
+      // slot 1 is decoded with what slot 0 left
+      for (int s = 0; s < 2; s++)
+        if (taken[s] && !c[s].ignored)
+          d[s] = model.command(c[s].act_n, c[s].bg, c[s].ba, c[s].addr);
+      pair = model.is_pair(d[0], d[1]);
+
+      for (int s = 0; s < 2; s++) begin
+        longint ck = 2 * k + s;
+        bit exempt;
+        if (!taken[s])
+          continue;
+        exempt = c[s].too_close || (pair && s == 1);
+        if (is_read(c[s])) begin
+          if (ck - last_read_ck < 4 && !exempt)
+            fail("bench schedule: reads closer than 4 CK");
+          last_read_ck = ck;
+        end
+        if (is_write(c[s])) begin
+          if (ck - last_write_ck < 4 && !exempt)
+            fail("bench schedule: writes closer than 4 CK");
+          last_write_ck = ck;
+        end
+        if (c[s].ignored)
+          process_ignored(c[s], now_ps());
+        else
+          process_command(c[s], d[s], s, now_ps(), k, pair);
+      end
+      if (pair)
+        model.command_pair(d[0], c[0].burst, d[1], c[1].burst, !(c[0].uncounted || c[1].uncounted));
       last_capture_ps = now_ps();
       last_capture_edge = k;
     endfunction
@@ -1947,6 +2008,8 @@
     task run_stopped_lanes();
       int order [3] = '{0, 2, 3};
       prepare_reset_run();
+      pairs_after_resets();
+      pair_during_ldw();
       foreach (order[i]) begin
         step({reset_label(order[i]), " with the lanes stopped"});
         settle();
@@ -2084,6 +2147,455 @@
         fail($sformatf("stream_dropped is %0d after two unclaimed stream bursts", word6[15:0]));
     endtask
 
+    // command pairs
+
+    task drive_cycle_at_edge(command_t c0, command_t c1, longint k);
+      if (phy_edge_index(now_ps()) + 1 > k)
+        fail("bench schedule: edge already passed");
+      while (phy_edge_index(now_ps()) + 1 < k)
+        @(posedge vif.phy_clk);
+      drive_cycle(c0, c1);
+    endtask
+
+    // One command pair in mid-traffic, on operand bursts burst_base to
+    // burst_base + 3. The stream read and operand write well ahead of the
+    // pair reach their targets. The pair descriptor finds the operand write
+    // and stream read just before it still queued, and the pair and the two
+    // accesses after it come before the REF, so all their bursts are lost.
+    task pair_in_traffic(string label, int burst_base, command_t first, command_t second, bit mpr_around = 0);
+      longint pair_edge;
+      command_t c;
+      command_t first_slots [$];
+      command_t second_slots [$];
+      bit slot1_result;
+      bit late_before;
+      bit [15:0] late_count_before;
+      bit [63:0] word0;
+      bit [63:0] word6;
+      step({"command pair in mid-traffic: ", label});
+      settle();
+      pair_edge = phy_edge_index(now_ps()) + 26;
+      slot1_result = is_read(second) && !mpr_around && int'({second.bg, second.ba}) == window_bank[WIN_RESULT];
+      late_before = model.result_late;
+      late_count_before = model.counter[icefall_ndp_model::C_LATE_RESULTS];
+      if (slot1_result && !(model.result_late_known && model.counter_known[icefall_ndp_model::C_LATE_RESULTS]))
+        fail("bench schedule: late results unknown before a pair with a result read in slot 1");
+
+      // paired ahead of the pair
+      issue_at_edge(window_read(WIN_STREAM, random_range(0, 127), burst_random()), pair_edge - 23, random_range(0, 1));
+      issue_at_edge(window_write(WIN_OPERAND, burst_base, burst_random()), pair_edge - 19, random_range(0, 1));
+
+      // The rest runs as a train of consecutive cycles from pair_edge - 5.
+      // The operand write and stream read in the first three are still
+      // queued when the pair descriptor arrives, and the two accesses after
+      // the pair come before the REF.
+      for (int n = 0; n < 10; n++) begin
+        first_slots.push_back(no_command());
+        second_slots.push_back(no_command());
+      end
+      c = window_write(WIN_OPERAND, burst_base + 1, burst_random());
+      c.queued = 1;
+      second_slots[0] = c;
+      c = window_read(WIN_STREAM, random_range(0, 127), burst_random());
+      c.queued = 1;
+      first_slots[2] = c;
+      if (mpr_around) begin
+        first_slots[3] = mr3_command(1, 3);
+        first_slots[7] = mr3_command(0, 3);
+      end
+      first_slots[5] = first;
+      second_slots[5] = second;
+      first_slots[8] = window_write(WIN_OPERAND, burst_base + 2, burst_random());
+      second_slots[9] = window_read(WIN_STREAM, random_range(0, 127), burst_random());
+      if (phy_edge_index(now_ps()) + 1 > pair_edge - 5)
+        fail("bench schedule: edge already passed");
+      while (phy_edge_index(now_ps()) + 1 < pair_edge - 5)
+        @(posedge vif.phy_clk);
+      drive_train(first_slots, second_slots);
+
+      // The status read's own drop may or may not reach the copy in time.
+      step("status: resynchronizing after the pair");
+      settle();
+      read_status(random_range(0, 1));
+      reads[last_read_id].judged[5][31:0] = '0;
+      reads[last_read_id].judged[5][71:64] = '0;
+      wait_reads();
+
+      // the result read in slot 1 is never scheduled, so it cannot be late
+      if (slot1_result) begin
+        word0 = status_word(last_read_id, 0);
+        word6 = status_word(last_read_id, 6);
+        if (!reads[last_read_id].seen[0] || !reads[last_read_id].seen[6] || word0[14] != late_before
+            || word6[63:48] != late_count_before)
+          fail($sformatf("%s pair: result_late %0d and late_results %0d, %0d and %0d before the pair",
+                         label, word0[14], word6[63:48], late_before, late_count_before));
+      end
+
+      settle(20_000);
+      drive_cycle(pre_all_command(), ref_command());
+      model.ref_passed();
+      open_rows();
+      check_status({"after the REF that follows ", label});
+    endtask
+
+    // An MPR write gets no descriptor, so beside a status read it makes no
+    // pair and the read is served from either slot.
+    task mpr_writes_beside_reads();
+      step("MPR write and status read in one cycle");
+      settle();
+      mpr(1);
+      drive_cycle(column_command(1, other_bank[0], random_range(0, 127), burst_random()), status_command(0));
+      idle(2);
+      drive_cycle(status_command(0), column_command(1, other_bank[1], random_range(0, 127), burst_random()));
+      idle(1);
+      mpr(0);
+      wait_reads();
+      check_status("no pair beside an MPR write");
+    endtask
+
+    // A pair, then an ordinary read whose burst ends shortly before the next
+    // REF, with PRE after tRTP and the REF after tRP. The router finds the
+    // DRAM front idle only about 8 ns after its last lane word, so that REF
+    // leaves resync set and the operand write after it is dropped. The REF
+    // is moved closer than DDR4 allows only where the run's read latency
+    // leaves more than 6 ns after the last word.
+    task ref_too_soon(int burst_base);
+      longint pair_edge;
+      longint read_edge;
+      longint ref_edge;
+      longint tail_ps;
+      int id;
+      bit [15:0] expected_dropped;
+      bit [63:0] word0;
+      bit [63:0] word5;
+      step("command pair, then a REF too soon after a read burst");
+      settle();
+      pair_edge = phy_edge_index(now_ps()) + 4;
+      drive_cycle_at_edge(other_access(1), other_access(0), pair_edge);
+
+      // A status read 40 ns after the pair must count it. Its own drop may
+      // or may not be counted yet.
+      issue_at_edge(mr3_command(1, 3), pair_edge + 26);
+      issue_at_edge(status_command(0), pair_edge + 32, random_range(0, 1));
+      id = last_read_id;
+      expected_dropped = reads[id].expected[5][31:16];
+      reads[id].judged[5][31:0] = '0;
+      reads[id].judged[5][71:64] = '0;
+      issue_at_edge(mr3_command(0, 3), pair_edge + 36);
+
+      read_edge = pair_edge + 40;
+      issue_at_edge(other_access(0), read_edge);
+      tail_ps = last_burst_word_ps;
+      ref_edge = read_edge + 18;
+      while (phy_edge_time(ref_edge) - tail_ps > 6_000 && ref_edge > read_edge + 4)
+        ref_edge--;
+      if (ref_edge >= read_edge + 18) begin
+        issue_at_edge(pre_all_command(), read_edge + 6);
+        drive_cycle_at_edge(no_command(), ref_command(), ref_edge);
+      end else begin
+        drive_cycle_at_edge(pre_all_command(), ref_command(), ref_edge);
+      end
+      $display("REF too soon: captured %0d ps after the read and %0d ps after its last lane word",
+               phy_edge_time(ref_edge) - phy_edge_time(read_edge), phy_edge_time(ref_edge) - tail_ps);
+      wait_reads();
+      word5 = status_word(id, 5);
+      if (!reads[id].seen[5] || word5[31:16] + 16'd1 < expected_dropped || word5[31:16] > expected_dropped)
+        fail($sformatf("descriptors_dropped %0d 40 ns after the pair, %0d expected with the status read's own",
+                       word5[31:16], expected_dropped));
+
+      // still resynchronizing, so this write is dropped and counted
+      open_rows();
+      issue_spaced(window_write(WIN_OPERAND, burst_base, burst_random()));
+      step("status: resync still set after the early REF");
+      settle();
+      read_status(random_range(0, 1));
+      reads[last_read_id].judged[5][31:0] = '0;
+      reads[last_read_id].judged[5][71:64] = '0;
+      wait_reads();
+      word0 = status_word(last_read_id, 0);
+      if (!reads[last_read_id].seen[0] || !word0[15])
+        fail("resync is clear after a REF that came too soon after the last read burst");
+
+      settle(20_000);
+      drive_cycle(pre_all_command(), ref_command());
+      model.ref_passed();
+      open_rows();
+      issue_spaced(window_write(WIN_OPERAND, burst_base + 1, burst_random()));
+      check_status("after the second REF");
+    endtask
+
+    // Auto precharge in either slot of a pair closes the result bank, so the
+    // result read after it, without an ACT, is ordinary traffic and launches
+    // nothing. A result read in slot 0 of the pair is still served.
+    task pairs_with_auto_precharge();
+      for (int slot = 0; slot < 2; slot++) begin
+        command_t c = window_read(WIN_RESULT, 4 + slot, burst_random());
+        c.addr[10] = 1;
+        step($sformatf("REF and a result read with auto precharge in slot %0d", slot));
+        settle();
+        if (slot == 0)
+          drive_cycle(c, ref_command());
+        else
+          drive_cycle(ref_command(), c);
+        issue_spaced(window_read(WIN_RESULT, 5 - slot, burst_random()), random_range(0, 1));
+        wait_reads();
+        settle(20_000);
+        drive_cycle(pre_all_command(), ref_command());
+        model.ref_passed();
+        open_rows();
+        check_status("after auto precharge in a pair");
+      end
+    endtask
+
+    // Six operand writes 4 CK apart lead up to a pair of REFs, on odd cycles
+    // before it in one trial and on even cycles in the other. The writes whose
+    // first words reach the router after the pair descriptor are lost, and
+    // the counters tell how many. The boundary depends on the lane and clock
+    // phases, so it is measured here. A write whose first word is at the port
+    // 0.05 ns or more after the pair's capture edge must be lost. One that is taken in the
+    // core cycle in which the pair descriptor arrives is cut, and that cycle
+    // lies up to one core cycle ahead of the drop window, so pairing is
+    // required only for first words from 4.4 ns before the edge back.
+    task pair_loss_window();
+      for (int trial = 0; trial < 2; trial++) begin
+        longint pair_edge;
+        int offset [6];
+        longint lead_ps [6];
+        bit [63:0] word0;
+        bit [63:0] word5;
+        bit [63:0] word6;
+        int lost;
+        bit cut;
+        string outcome;
+        string side;
+        step($sformatf("writes lost around a pair, trial %0d", trial));
+        clear_counters();
+        settle();
+        pair_edge = phy_edge_index(now_ps()) + 20;
+        for (int n = 0; n < 6; n++) begin
+          offset[n] = 15 - trial - 2 * n;
+          issue_at_edge(window_write(WIN_OPERAND, 40 + 6 * trial + n, burst_random()), pair_edge - offset[n]);
+          lead_ps[n] = burst_aligned_ps[HOST];
+        end
+        drive_cycle_at_edge(ref_command(), ref_command(), pair_edge);
+        for (int n = 0; n < 6; n++)
+          lead_ps[n] = last_capture_ps - lead_ps[n];
+        settle(20_000);
+        drive_cycle(pre_all_command(), ref_command());
+        model.ref_passed();
+        open_rows();
+        settle();
+        read_status(random_range(0, 1), 0, 0);
+        wait_reads();
+        word0 = status_word(last_read_id, 0);
+        word5 = status_word(last_read_id, 5);
+        word6 = status_word(last_read_id, 6);
+        lost = int'(word5[31:16]) - 2;
+        cut = word0[11];
+        if (!reads[last_read_id].seen[5] || lost < 0 || lost > 6 || int'(word5[15:0]) != lost
+            || word6[31:16] != 16'd1 || word6[47:32] != 16'd0)
+          fail($sformatf("pair after six writes: descriptors_dropped %0d, bursts_dropped %0d, resyncs %0d, ref_mismatches %0d",
+                         word5[31:16], word5[15:0], word6[31:16], word6[47:32]));
+        for (int n = 0; n < 6; n++) begin
+          if (n >= 6 - lost)
+            outcome = "lost";
+          else if (cut && n == 5 - lost)
+            outcome = "cut, poisoned";
+          else
+            outcome = "paired";
+          side = (lead_ps[n] < 0) ? "after" : "before";
+          $display("pair loss window: WR %0d CK before the pair, first word on its last lane %0d ps %s the pair's capture edge: %s",
+                   2 * offset[n], (lead_ps[n] < 0) ? -lead_ps[n] : lead_ps[n], side, outcome);
+          if (lead_ps[n] <= -PAIR_LOST_LAG_PS && outcome != "lost")
+            fail($sformatf("write with its first word %0d ps after the pair's capture edge is %s", -lead_ps[n], outcome));
+          if (lead_ps[n] > PAIR_PAIRED_LEAD_PS && outcome != "paired")
+            fail($sformatf("write with its first word %0d ps before the pair's capture edge is %s", lead_ps[n], outcome));
+        end
+        for (int row = 80 + 12 * trial; row < 92 + 12 * trial; row++)
+          model.operand_known[row] = '0;
+      end
+      clear_counters();
+    endtask
+
+    task section_command_pairs();
+      bit [63:0] instrs [$];
+      bit [63:0] words [8];
+      bit [63:0] finish_words [8];
+      int vectors [$];
+      command_t c;
+      int base = 88;
+
+      // Every pair case below leaves its four operand bursts to this program,
+      // and two of them send FINISH to its first two instruction bursts.
+      step("operand rows and a program for the command pairs");
+      load_operands(base, 36);
+      for (int i = 0; i < 9; i++) begin
+        instrs.push_back(make_instr(OP_MACO, 4, 2 * i, 2 * (base + 4 * i)));
+        instrs.push_back(make_instr(OP_STORE, 0, 0, 0, 50 + i));
+      end
+      instrs.push_back(make_instr(OP_FINISH));
+      load_program(0, instrs);
+      for (int i = 0; i < 8; i++)
+        finish_words[i] = make_instr(OP_FINISH);
+      packet_clear(words);
+      words[0] = make_config_write(REG_RL, 30);
+
+      pair_in_traffic("WR and WR", base, window_write(WIN_OPERAND, base + 3, burst_random()),
+                      window_write(WIN_INSTR, 1, burst_from_words(finish_words)));
+      pair_in_traffic("RD and RD", base + 4, window_read(WIN_RESULT, 0, burst_random()),
+                      window_read(WIN_RESULT, 3, burst_random()));
+      pair_in_traffic("WR and RD", base + 8, window_write(WIN_CONFIG, random_range(0, 127), burst_from_words(words)),
+                      window_read(WIN_RESULT, 4, burst_random()));
+      pair_in_traffic("RD and WR", base + 12, window_read(WIN_RESULT, 2, burst_random()),
+                      window_write(WIN_OPERAND, base + 15, burst_random()));
+      pair_in_traffic("REF and WR", base + 16, ref_command(), window_write(WIN_INSTR, 64, burst_from_words(finish_words)));
+      pair_in_traffic("REF and RD", base + 20, ref_command(), window_read(WIN_STREAM, random_range(0, 127), burst_random()));
+      pair_in_traffic("REF and REF", base + 24, ref_command(), ref_command());
+      pair_in_traffic("WR and REF", base + 28, window_write(WIN_OPERAND, base + 31, burst_random()), ref_command());
+      c = status_command(0);
+      c.unchecked = 1;
+      pair_in_traffic("RD and REF", base + 32, c, ref_command(), 1);
+      mpr_writes_beside_reads();
+      ref_too_soon(base + 1);
+      pairs_with_auto_precharge();
+
+      step("program and operand rows after the pairs");
+      start_half(0, 40);
+      settle();
+      for (int i = 0; i < 9; i++)
+        vectors.push_back(50 + i);
+      read_results(vectors);
+      check_status("after the command pairs");
+
+      pair_loss_window();
+    endtask
+
+    // A reset with nothing in flight and a command pair in the first cycle
+    // after its release. After a core or phy reset the pair descriptor finds
+    // the descriptor FIFO not ready, or the decoder still in reset.
+    task reset_then_pair(int which, command_t first, command_t second);
+      longint release_ps;
+      drive_reset(which, 0);
+      commands_on = 0;
+      if (which == 1)
+        unexpected_ok_until = phy_edge_index(now_ps()) + 4;
+      if (which == 2)
+        void'(schedule_idle(HOST, now_ps() + 1000, 10));
+      if (which == 3)
+        void'(schedule_idle(DRAM, now_ps() + 1000, 10));
+      wait_until(now_ps() + reset_length(RESET_MIN_PS));
+      drive_reset(which, 1);
+      commands_on = 1;
+      release_ps = now_ps();
+      model.settled_reset(which);
+      if (which == 2)
+        void'(schedule_idle(HOST, release_ps + 700, 8));
+      if (which == 3)
+        void'(schedule_idle(DRAM, release_ps + 700, 8));
+      first.uncounted = (which == 0);
+      first.ignored = (which == 1);
+      second.ignored = (which == 1);
+      drive_cycle(first, second);
+      if (last_capture_edge != phy_edge_index(release_ps) + 1)
+        fail("bench schedule: the pair missed the first edge after the release");
+      wait_until(release_ps + REF_WAIT_PS);
+      drive_cycle(pre_all_command(), ref_command());
+      model.ref_passed();
+    endtask
+
+    // A pair takes two stream bursts of a running LDW. After the REF the LDW
+    // gets its last two bursts and still waits, since two were lost. The
+    // counters cannot tell which stream reads those were, so the host resets
+    // the core and runs the program again.
+    task pair_during_ldw();
+      bit [63:0] instrs [$];
+      int vectors [$];
+      longint pair_edge;
+      bit [63:0] word0;
+      step("command pair while an LDW waits for its stream");
+      instrs.push_back(make_instr(OP_LDW, 8, 600));
+      instrs.push_back(make_instr(OP_MACD, 2, 600));
+      instrs.push_back(make_instr(OP_STORE, 0, 0, 0, 52));
+      instrs.push_back(make_instr(OP_FINISH));
+      load_program(1, instrs);
+      start_half(1);
+      stream(2, 0, 0, -1, 2);
+      pair_edge = last_capture_edge + 26;
+      drive_cycle_at_edge(window_read(WIN_STREAM, random_range(0, 127), burst_random()),
+                          window_read(WIN_STREAM, random_range(0, 127), burst_random()), pair_edge);
+      stream(2, 0, 0, -1, 2);
+      settle(20_000);
+      drive_cycle(pre_all_command(), ref_command());
+      model.ref_passed();
+      open_rows();
+      stream(2, 0, 0, -1, 2);
+      check_status("LDW still waiting after the pair and the REF");
+      word0 = status_word(last_read_id, 0);
+      if (!reads[last_read_id].seen[0] || !word0[1] || word0[0])
+        fail($sformatf("running %0d, done %0d after the LDW lost two stream bursts to a pair", word0[1], word0[0]));
+
+      step("core reset and a rerun of the LDW program");
+      settle();
+      pulse_reset(0, reset_length(RESET_MIN_PS));
+      recover(0, 0);
+      load_program(1, instrs);
+      start_half(1);
+      stream(10, 0, 0, -1, 2);
+      settle();
+      vectors = '{52};
+      read_results(vectors);
+      check_status("after the rerun");
+    endtask
+
+    // Operand bursts 10 to 12 must keep what they held before the pairs.
+    task pairs_after_resets();
+      bit [63:0] instrs [$];
+      bit [63:0] words [8];
+      int vectors [$];
+      step("operand rows for the pairs after the resets");
+      load_operands(10, 4);
+      for (int which = 0; which < 4; which++) begin
+        command_t first;
+        command_t second;
+        case (which)
+          0: begin
+            packet_clear(words);
+            words[0] = make_config_write(REG_RL, 30);
+            first = window_write(WIN_OPERAND, 10, burst_random());
+            second = window_write(WIN_CONFIG, random_range(0, 127), burst_from_words(words));
+          end
+          1: begin
+            first = ref_command();
+            second = window_write(WIN_OPERAND, 11, burst_random());
+          end
+          2: begin
+            first = window_read(WIN_RESULT, 2 * 5 + 1, burst_random());
+            second = window_read(WIN_STREAM, random_range(0, 127), burst_random());
+          end
+          default: begin
+            first = window_write(WIN_OPERAND, 12, burst_random());
+            second = ref_command();
+          end
+        endcase
+        step({"command pair in the first cycle after ", reset_label(which)});
+        settle();
+        reset_then_pair(which, first, second);
+        check_status({"after the pair that followed ", reset_label(which)});
+        recover(which, 0);
+      end
+
+      step("operand rows after the pairs that followed the resets");
+      instrs.push_back(make_instr(OP_MACO, 4, 0, 20));
+      instrs.push_back(make_instr(OP_STORE, 0, 0, 0, 50));
+      instrs.push_back(make_instr(OP_FINISH));
+      load_program(1, instrs);
+      start_half(1, 20);
+      settle();
+      vectors = '{50};
+      read_results(vectors);
+      check_status("after the pairs that followed the resets");
+    endtask
+
     task run_traffic(int skew);
       normal_traffic();
       case (skew)
@@ -2105,7 +2617,10 @@
       case (name)
         "read_latency":     section_read_latency();
         "ecc":              section_ecc();
-        "spacing":          section_spacing();
+        "spacing": begin
+          section_spacing();
+          section_command_pairs();
+        end
         "store_contention": section_store_contention();
         "config_timing":    section_config_timing();
         default:            fail({"no section ", name});
