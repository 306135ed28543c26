diff -ruN a/model/icefall_ndp_model_pkg.sv b/model/icefall_ndp_model_pkg.sv
--- a/model/icefall_ndp_model_pkg.sv
+++ b/model/icefall_ndp_model_pkg.sv
@@ -333,13 +333,17 @@
     endfunction
 
     // A lane reset drops whatever the front held, and the sequencer may have
-    // taken some of the lost stream bursts.
-    function void lane_reset();
+    // taken some of the lost stream bursts. A core reset alone keeps
+    // result_late and late_results known, because they live on the phy_clk
+    // side and move only by the result reads that never launched.
+    function void lane_reset(bit keep_late = 0);
     /* verilator no_inline_task */
       for (int c = 0; c < C_COUNT; c++)
-        counter_known[c] = 0;
+        if (!(keep_late && c == C_LATE_RESULTS))
+          counter_known[c] = 0;
       resync_known = 0;
-      result_late_known = 0;
+      if (!keep_late)
+        result_late_known = 0;
       dropping = 1;
       queued_bursts = 0;
     endfunction
diff -ruN a/tb/icefall_ndp_bench_pkg.sv b/tb/icefall_ndp_bench_pkg.sv
--- a/tb/icefall_ndp_bench_pkg.sv
+++ b/tb/icefall_ndp_bench_pkg.sv
@@ -282,6 +282,7 @@
       int        slot;
       int        latency;
       longint    issue_edge;
+      longint    first_edge;
       longint    last_edge;
       bit [71:0] expected [8];
       bit [71:0] judged [8];
@@ -289,6 +290,7 @@
       bit [7:0]  seen;
       bit        optional;
       bit        missed;
+      bit        cut_allowed;
     endclass
 
     typedef struct packed {
@@ -333,14 +335,24 @@
             fail($sformatf("res_valid[%0d] high at launch edge %0d with no read due", h, k));
           continue;
         end
+        // A burst that has started finishes whole, even across a core
+        // reset, and one that has not started never shows.
         if (!got_valid[h]) begin
-          reads[id].missed = 1;
-          if (!reads[id].optional)
+          if (reads[id].seen != 0 && !reads[id].cut_allowed)
+            fail($sformatf("read %0d (%s, slot %0d, RL %0d, issued at edge %0d) cut: no res_valid[%0d] at launch edge %0d after beats %b",
+                           id, reads[id].status ? "status" : "result", reads[id].slot, reads[id].latency,
+                           reads[id].issue_edge, h, k, reads[id].seen));
+          else if (!reads[id].optional)
             fail($sformatf("read %0d (%s, slot %0d, RL %0d, issued at edge %0d) has no res_valid[%0d] at launch edge %0d",
                            id, reads[id].status ? "status" : "result", reads[id].slot, reads[id].latency,
                            reads[id].issue_edge, h, k));
+          reads[id].missed = 1;
           continue;
         end
+        if (reads[id].missed && !reads[id].cut_allowed)
+          fail($sformatf("read %0d (%s, slot %0d, RL %0d, issued at edge %0d) starts late: res_valid[%0d] at launch edge %0d after a launch edge without it",
+                         id, reads[id].status ? "status" : "result", reads[id].slot, reads[id].latency,
+                         reads[id].issue_edge, h, k));
         for (int p = 2 * h; p < 2 * h + 2; p++) begin
           int bi = entry.beat[p];
           bit [71:0] beat = beat_at(got_data, p);
@@ -405,6 +417,7 @@
       if (unchecked)
         for (int i = 0; i < 8; i++)
           r.judged[i] = '0;
+      r.first_edge = launch;
       r.last_edge = launch + (p0 + 7) / 4;
       if (r.last_edge > last_read_edge)
         last_read_edge = r.last_edge;
@@ -417,6 +430,21 @@
         reads[id].optional = 1;
     endfunction
 
+    // a phy_clk reset clears the launch stage, so it may cut a burst
+    function void reads_cut_allowed();
+      foreach (reads[id])
+        reads[id].cut_allowed = 1;
+    endfunction
+
+    // result reads in flight at edge k that never launched
+    function int reads_not_launched(longint k);
+      int count = 0;
+      foreach (reads[id])
+        if (!reads[id].status && reads[id].last_edge >= k && reads[id].seen == 0)
+          count++;
+      return count;
+    endfunction
+
     task wait_reads();
       while (phy_edge_index(now_ps()) <= last_read_edge + 1)
         @(posedge vif.phy_clk);
@@ -1748,12 +1776,15 @@
     // next command meets the first phy_clk edge after the release
     task pulse_reset(int which, longint length_ps);
       longint release_ps;
+      longint reset_edge = phy_edge_index(now_ps());
       drive_reset(which, 0);
       commands_on = 0;
       if (which == 0 || which == 1 || which == 4)
         reads_optional();
-      if (which == 1 || which == 4)
+      if (which == 1 || which == 4) begin
+        reads_cut_allowed();
         unexpected_ok_until = phy_edge_index(now_ps()) + 4;
+      end
       if (which == 2 || which == 4)
         void'(schedule_idle(HOST, now_ps() + 1000, 10));
       if (which == 3 || which == 4)
@@ -1770,7 +1801,9 @@
         model.core_reset();
       if (which == 1 || which == 4)
         model.phy_reset();
-      model.lane_reset();
+      model.lane_reset(which == 0);
+      if (which == 0 && reads_not_launched(reset_edge) > 0)
+        model.results_late(reads_not_launched(reset_edge));
       after_reset(which == 2 || which == 4, which == 3 || which == 4);
       pre_idle_max = 2;
     endtask
@@ -2477,8 +2510,10 @@
       longint release_ps;
       drive_reset(which, 0);
       commands_on = 0;
-      if (which == 1)
+      if (which == 1) begin
+        reads_cut_allowed();
         unexpected_ok_until = phy_edge_index(now_ps()) + 4;
+      end
       if (which == 2)
         void'(schedule_idle(HOST, now_ps() + 1000, 10));
       if (which == 3)
@@ -2627,6 +2662,27 @@
       endcase
     endtask
 
+    // A core reset that reaches the phy_clk side between the cycles of a
+    // result burst must not cut it. Each step drops core_rst_n 300 ps earlier
+    // before the launch edge of a read of the known vector 5, so the steps
+    // meet every cycle of the burst. The read is either answered whole with
+    // its data or late, and the status read before the recovery's clear
+    // shows the count.
+    task core_reset_across_bursts();
+      for (int index = 0; index < 16; index++) begin
+        longint lead_ps = 300 * (index + 1);
+        int slot = index % 2;
+        int id;
+        step($sformatf("core_rst_n %0d ps before a result launch, slot %0d", lead_ps, slot));
+        read_result(5, random_range(0, 1), slot);
+        id = last_read_id;
+        wait_until(phy_edge_time(reads[id].first_edge) - lead_ps);
+        pulse_reset(0, reset_length(RESET_MIN_PS));
+        check_status("late_results after the core reset");
+        recover(0, 0);
+      end
+    endtask
+
     // resets at their minimum length, stepped through the cycles of one transfer
 
     task run_reset_min();
@@ -2680,6 +2736,7 @@
           check_status("after the reset");
         end
       end
+      core_reset_across_bursts();
 
       verify_job(1, 40, "after the reset sweep");
     endtask
