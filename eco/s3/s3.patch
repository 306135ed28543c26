--- a/rtl/return_path.sv
+++ b/rtl/return_path.sv
@@ -379,8 +379,11 @@
     launch_pair[0] = source_pair[0];
     launch_pair[1] = source_pair[1];
     if (continuing) begin
-      launch_valid[0] = !burst_late && (burst_status || head_valid);
-      launch_valid[1] = !burst_late && (burst_status || head_valid);
+      // A core reset that reaches this side between the cycles of a burst
+      // flushes the head, but the read pointer keeps the burst's entry until
+      // its last cycle, so the burst finishes as it started.
+      launch_valid[0] = !burst_late;
+      launch_valid[1] = !burst_late;
       launch_pair[0] = source_pair[burst_pair];
       launch_pair[1] = source_pair[burst_pair + 2'd1];
     end else begin
