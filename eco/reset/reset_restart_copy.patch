diff -ruN a/rtl/ime_cfg_sync.sv b/rtl/ime_cfg_sync.sv
--- a/rtl/ime_cfg_sync.sv
+++ b/rtl/ime_cfg_sync.sv
@@ -77,8 +77,13 @@
   // after the reset. Like an answer, the copy taken again needs no picture active, which the reset
   // has already ended. While the core sees the ring side in reset, the reset clears everything,
   // which at power-up gives the answered flag its first value.
+  // The copy taken again starts the picture on the active set that the answer loaded, which the
+  // reset leaves as it is: once the ring side has ended the handshake it may write the shadow set
+  // again, and may commit again. A request raised during the reset is therefore not answered in
+  // the cycle that takes the copy again; the picture that starts then holds the answer off until
+  // it has run.
   assign clear = rst && (ring_reset_sync || (!pending_sync && !request_sync && !answered));
-  assign answer = request_sync && !acknowledge && !picture_active && !rst;
+  assign answer = request_sync && !acknowledge && !picture_active && !rst && !restart;
   assign copy = answer || (restart && !rst && !picture_active);
 
   always_ff @(posedge clk) begin
@@ -109,11 +114,12 @@
   assign commit_taken = copy;
 
   // Load the active set
-  // A core reset leaves these registers as they are, because the engine ignores them until the
-  // next copy.
+  // Only an answer loads it, from the shadow set that the pending commit holds steady. A core
+  // reset leaves these registers as they are, because the engine ignores them until the next copy,
+  // and a copy taken again after a reset starts the picture on them as they are.
   ime_clock_gate u_active_gate (
     .clk         (clk),
-    .enable      (copy),
+    .enable      (answer),
     .test_enable (scan_en),
     .gated_clk   (active_clk)
   );
