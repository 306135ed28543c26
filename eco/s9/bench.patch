diff -ruN a/tb/icefall_ndp_bench_pkg.sv b/tb/icefall_ndp_bench_pkg.sv
--- a/tb/icefall_ndp_bench_pkg.sv
+++ b/tb/icefall_ndp_bench_pkg.sv
@@ -2668,8 +2668,17 @@
     // meet every cycle of the burst. The read is either answered whole with
     // its data or late, and the status read before the recovery's clear
     // shows the count.
+    //
+    // The core takes the reset at the third core edge after the fall, and
+    // its in-reset indication then needs two phy_clk edges, so a read that
+    // launches within one core cycle and two phy_clk cycles of the fall is
+    // answered whole. The indication is visible in phy_clk within three core
+    // cycles and 3.15 ns, so a read that launches a phy_clk cycle after that
+    // is late.
     task core_reset_across_bursts();
-      for (int index = 0; index < 16; index++) begin
+      longint answered_ps = core_period_ps + 2 * PHY_PERIOD_PS;
+      longint late_ps = 3 * core_period_ps + 3150 + PHY_PERIOD_PS;
+      for (int index = 0; index < 25; index++) begin
         longint lead_ps = 300 * (index + 1);
         int slot = index % 2;
         int id;
@@ -2678,6 +2687,12 @@
         id = last_read_id;
         wait_until(phy_edge_time(reads[id].first_edge) - lead_ps);
         pulse_reset(0, reset_length(RESET_MIN_PS));
+        if (lead_ps <= answered_ps && reads[id].seen != '1)
+          fail($sformatf("read %0d launched %0d ps after core_rst_n fell, within %0d ps, but was not answered",
+                         id, lead_ps, answered_ps));
+        if (lead_ps >= late_ps && reads[id].seen != 0)
+          fail($sformatf("read %0d launched %0d ps after core_rst_n fell, %0d ps or more, but was answered",
+                         id, lead_ps, late_ps));
         check_status("late_results after the core reset");
         recover(0, 0);
       end
