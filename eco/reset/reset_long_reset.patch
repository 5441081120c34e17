diff -ruN a/rtl/ime.sv b/rtl/ime.sv
--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -179,6 +179,7 @@
     .cfg_clk               (cfg_clk),
     .request               (request),
     .pending               (pending_level),
+    .ring_reset            (cfg_rst),
     .acknowledge_cfg       (acknowledge_cfg),
     .picture_active        (picture_active),
     .commit_taken          (commit_taken),
diff -ruN a/rtl/ime_cfg_sync.sv b/rtl/ime_cfg_sync.sv
--- a/rtl/ime_cfg_sync.sv
+++ b/rtl/ime_cfg_sync.sv
@@ -7,6 +7,7 @@
   // commit handshake
   input  logic              request,
   input  logic              pending,
+  input  logic              ring_reset,
   output logic              acknowledge_cfg,
   input  logic              picture_active,
   output logic              commit_taken,
@@ -44,6 +45,7 @@
 
   logic        request_sync;
   logic        pending_sync;
+  logic        ring_reset_sync;
   logic        clear;
   logic        answer;
   logic        answered;
@@ -56,23 +58,26 @@
   logic [15:0] blocks_gray_cfg;
   logic [5:0]  flags_cfg;
 
-  // Synchronize the request and the pending flag
+  // Synchronize the request, the pending flag and the ring side's reset
   ime_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_request_sync (
     .clk      (clk),
-    .data_in  ({pending, request}),
-    .data_out ({pending_sync, request_sync})
+    .data_in  ({ring_reset, pending, request}),
+    .data_out ({ring_reset_sync, pending_sync, request_sync})
   );
 
   // Copy between pictures and answer
-  // A core reset clears the acknowledge and the configured flag only while the core sees neither
-  // the request nor the ring side's pending flag; the pending flag comes a cycle after the request,
-  // so both are read. A pending commit keeps them through the reset. A copy that answered the
-  // pending commit before the reset is taken again in the first cycle after it, so that the engine
-  // starts its picture on it, and a request not yet answered is answered after the reset. Like an
-  // answer, the copy taken again needs no picture active, which the reset has already ended.
-  assign clear = rst && !pending_sync && !request_sync;
+  // A core reset clears the acknowledge and the configured flag while the core sees neither the
+  // request nor the ring side's pending flag (the pending flag comes a cycle after the request, so
+  // both are read) and no copy has answered a commit. The answered flag holds through a reset, so
+  // a copy that answered the commit still pending stays however long the reset lasts, and the ring
+  // side may end the handshake during it. The copy is taken again in the first cycle after the
+  // reset, so that the engine starts its picture on it, and a request not yet answered is answered
+  // after the reset. Like an answer, the copy taken again needs no picture active, which the reset
+  // has already ended. While the core sees the ring side in reset, the reset clears everything,
+  // which at power-up gives the answered flag its first value.
+  assign clear = rst && (ring_reset_sync || (!pending_sync && !request_sync && !answered));
   assign answer = request_sync && !acknowledge && !picture_active && !rst;
   assign copy = answer || (restart && !rst && !picture_active);
 
