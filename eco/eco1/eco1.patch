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
