diff -ru a/rtl/icefall_ndp.sv b/rtl/icefall_ndp.sv
--- a/rtl/icefall_ndp.sv
+++ b/rtl/icefall_ndp.sv
@@ -340,7 +340,12 @@
     .clk_out(phy_clock)
   );
 
-  reset_sync u_core_reset_sync (
+  // The core clock runs through a core reset, and no partner needs the
+  // core's in-reset indication before a core edge, so the core reset
+  // asserts on core_clock.
+  reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_core_reset_sync (
     .clk(core_clock),
     .rst_async_n(core_rst_n),
     .test_mode(test_mode),
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,5 +1,8 @@
-// Reset synchronizer, asserted asynchronously and released on clk
-module reset_sync (
+// Reset synchronizer, released on clk; asserted asynchronously, or on clk
+// where SYNC_ASSERT is set
+module reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_async_n,
   input  logic test_mode,
@@ -13,11 +16,21 @@
 
   assign reset_enable_n = rst_async_n | test_mode;
 
-  always_ff @(posedge clk or negedge reset_enable_n) begin
-    if (!reset_enable_n) begin
-      release_stage <= 2'b00;
-    end else begin
-      release_stage <= {release_stage[0], 1'b1};
+  // A domain whose registers all reset synchronously gains nothing from an
+  // asynchronous assertion, and every register would then sample the raw
+  // reset. With SYNC_ASSERT the reset passes both stages in either
+  // direction, so the first stage is its only asynchronous sampler.
+  if (SYNC_ASSERT) begin : g_sync_assert
+    always_ff @(posedge clk) begin
+      release_stage <= {release_stage[0], reset_enable_n};
+    end
+  end else begin : g_async_assert
+    always_ff @(posedge clk or negedge reset_enable_n) begin
+      if (!reset_enable_n) begin
+        release_stage <= 2'b00;
+      end else begin
+        release_stage <= {release_stage[0], 1'b1};
+      end
     end
   end
 
