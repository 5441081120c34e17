diff -ruN a/rtl/ime.sv b/rtl/ime.sv
--- a/rtl/ime.sv
+++ b/rtl/ime.sv
@@ -48,6 +48,7 @@
   // Resets
   logic rst_n_sync;
   logic cfg_rst_n_sync;
+  logic cfg_live;
   logic rst;
   logic cfg_rst;
 
@@ -65,6 +66,18 @@
     .rst_n_out (cfg_rst_n_sync)
   );
 
+  // Release the ring node's byte path at the first edge
+  // A single stage leaves the rest of the 5 ns cycle to settle, and the ring master may send from
+  // the first edge after cfg_rst_n rises.
+  ime_reset_sync #(
+    .STAGES (1)
+  ) u_cfg_live (
+    .clk       (cfg_clk),
+    .rst_n_in  (cfg_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (cfg_live)
+  );
+
   assign rst = !rst_n_sync;
   assign cfg_rst = !cfg_rst_n_sync;
 
@@ -73,6 +86,7 @@
 
   // Configuration domain
   logic              pending;
+  logic              pending_level;
   logic [7:0]        access_address;
   logic [7:0]        read_data;
   logic              write_strobe;
@@ -98,6 +112,7 @@
   ime_ring u_ring (
     .clk            (cfg_clk),
     .rst            (cfg_rst),
+    .live           (cfg_live),
     .scan_en        (scan_en),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
@@ -121,6 +136,7 @@
     .write_data     (write_data),
     .refused_strobe (refused_strobe),
     .pending        (pending),
+    .pending_level  (pending_level),
     .request        (request),
     .acknowledge    (acknowledge_cfg),
     .busy           (busy_cfg),
@@ -162,6 +178,7 @@
     .scan_en               (scan_en),
     .cfg_clk               (cfg_clk),
     .request               (request),
+    .pending               (pending_level),
     .acknowledge_cfg       (acknowledge_cfg),
     .picture_active        (picture_active),
     .commit_taken          (commit_taken),
diff -ruN a/rtl/ime_cfg_sync.sv b/rtl/ime_cfg_sync.sv
--- a/rtl/ime_cfg_sync.sv
+++ b/rtl/ime_cfg_sync.sv
@@ -6,6 +6,7 @@
   input  logic              cfg_clk,
   // commit handshake
   input  logic              request,
+  input  logic              pending,
   output logic              acknowledge_cfg,
   input  logic              picture_active,
   output logic              commit_taken,
@@ -42,6 +43,11 @@
 );
 
   logic        request_sync;
+  logic        pending_sync;
+  logic        clear;
+  logic        answer;
+  logic        answered;
+  logic        restart;
   logic        acknowledge;
   logic        configured;
   logic        copy;
@@ -50,28 +56,47 @@
   logic [15:0] blocks_gray_cfg;
   logic [5:0]  flags_cfg;
 
-  // Synchronize the request
+  // Synchronize the request and the pending flag
   ime_sync #(
-    .WIDTH (1)
+    .WIDTH (2)
   ) u_request_sync (
     .clk      (clk),
-    .data_in  (request),
-    .data_out (request_sync)
+    .data_in  ({pending, request}),
+    .data_out ({pending_sync, request_sync})
   );
 
   // Copy between pictures and answer
-  assign copy = request_sync && !acknowledge && !picture_active;
+  // A core reset clears the acknowledge and the configured flag only while the core sees neither
+  // the request nor the ring side's pending flag; the pending flag comes a cycle after the request,
+  // so both are read. A pending commit keeps them through the reset. A copy that answered the
+  // pending commit before the reset is taken again in the first cycle after it, so that the engine
+  // starts its picture on it, and a request not yet answered is answered after the reset. Like an
+  // answer, the copy taken again needs no picture active, which the reset has already ended.
+  assign clear = rst && !pending_sync && !request_sync;
+  assign answer = request_sync && !acknowledge && !picture_active && !rst;
+  assign copy = answer || (restart && !rst && !picture_active);
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (clear) begin
       acknowledge <= 1'b0;
       configured <= 1'b0;
+      answered <= 1'b0;
+      restart <= 1'b0;
+    end else if (rst) begin
+      restart <= answered;
     end else begin
-      if (copy) begin
+      restart <= 1'b0;
+      if (answer) begin
         acknowledge <= 1'b1;
         configured <= 1'b1;
-      end else if (!request_sync) begin
-        acknowledge <= 1'b0;
+        answered <= 1'b1;
+      end else begin
+        if (!request_sync) begin
+          acknowledge <= 1'b0;
+        end
+        if (!pending_sync) begin
+          answered <= 1'b0;
+        end
       end
     end
   end
diff -ruN a/rtl/ime_regs.sv b/rtl/ime_regs.sv
--- a/rtl/ime_regs.sv
+++ b/rtl/ime_regs.sv
@@ -10,6 +10,7 @@
   input  logic [7:0]        write_data,
   input  logic              refused_strobe,
   output logic              pending,
+  output logic              pending_level,
   // commit handshake
   output logic              request,
   input  logic              acknowledge,
@@ -103,6 +104,11 @@
 
   assign pending = commit_state != COMMIT_IDLE;
 
+  // Register the pending flag for the core
+  always_ff @(posedge clk) begin
+    pending_level <= pending;
+  end
+
   // Flag a refused shadow write
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/ime_reset_sync.sv b/rtl/ime_reset_sync.sv
--- a/rtl/ime_reset_sync.sv
+++ b/rtl/ime_reset_sync.sv
@@ -1,19 +1,21 @@
 // Reset synchronizer
-module ime_reset_sync (
+module ime_reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
   output logic rst_n_out
 );
 
-  logic [1:0] stages;
+  logic [STAGES-1:0] stages;
 
-  // Assert at once and release after two edges
+  // Assert at once and release after STAGES edges
   always_ff @(posedge clk or negedge rst_n_in) begin
     if (!rst_n_in) begin
-      stages <= 2'b00;
+      stages <= '0;
     end else begin
-      stages <= {stages[0], 1'b1};
+      stages <= STAGES'({stages, 1'b1});
     end
   end
 
@@ -21,6 +23,6 @@
   // Written as an OR rather than a select: the last stage is already low while rst_n_in is low, and
   // a select let synthesis add the term rst_n_in | stages[1], which sends the raw reset past the
   // synchronizer in functional mode, where test_mode is held at 0.
-  assign rst_n_out = stages[1] | (test_mode & rst_n_in);
+  assign rst_n_out = stages[STAGES-1] | (test_mode & rst_n_in);
 
 endmodule
diff -ruN a/rtl/ime_ring.sv b/rtl/ime_ring.sv
--- a/rtl/ime_ring.sv
+++ b/rtl/ime_ring.sv
@@ -2,6 +2,7 @@
 module ime_ring (
   input  logic       clk,
   input  logic       rst,
+  input  logic       live,
   input  logic       scan_en,
   // ring ports
   input  logic       ring_in_valid,
@@ -25,7 +26,10 @@
   logic [7:0] byte_data;
   logic [1:0] position;
   logic       taken;
+  logic       taken_live;
   logic       taken_write;
+  logic       packet_live;
+  logic       allow;
   logic       header_refused;
   logic       address_clk;
   logic       take_header;
@@ -42,9 +46,10 @@
   endfunction
 
   // Register the incoming byte
-  // The byte path has no reset and no clock gate. The synchronized reset ends two edges after
-  // cfg_rst_n rises while a ring master may send from the first edge, so bytes flow through in
-  // reset and only an idle reset cycle clears the framing.
+  // The byte registers sample the ring in reset too, so that the framing follows a sender that is
+  // not reset, and only an idle reset cycle clears it. Whether a byte counts is decided from live,
+  // which is low from the fall of cfg_rst_n and rises at the first cfg_clk edge after its rise: the
+  // synchronized reset ends an edge later, and a ring master may send from the first edge.
   always_ff @(posedge clk) begin
     byte_valid <= ring_in_valid;
     byte_data <= ring_in_data;
@@ -59,6 +64,15 @@
     end
   end
 
+  // Drop every byte of a packet that a reset has cut
+  assign allow = live && (position == POSITION_HEADER || packet_live);
+
+  always_ff @(posedge clk) begin
+    if (byte_valid) begin
+      packet_live <= allow;
+    end
+  end
+
   // Take a header with a hop count of zero
   assign take_header = byte_valid && position == POSITION_HEADER && !byte_data[7] && byte_data[5:0] == 6'd0;
 
@@ -69,13 +83,17 @@
     end else if (rst && !byte_valid) begin
       taken <= 1'b0;
       taken_write <= 1'b0;
+    end else begin
+      taken <= taken_live;
     end
   end
 
+  assign taken_live = taken && allow;
+
   // Keep the address of a taken packet
   ime_clock_gate u_address_gate (
     .clk         (clk),
-    .enable      (byte_valid && position == POSITION_ADDRESS && taken),
+    .enable      (byte_valid && position == POSITION_ADDRESS && taken_live),
     .test_enable (scan_en),
     .gated_clk   (address_clk)
   );
@@ -87,12 +105,12 @@
   // Access the register with the data byte
   assign shadow_pending = is_shadow(access_address) && pending;
   assign write_data = byte_data;
-  assign write_strobe = byte_valid && position == POSITION_DATA && taken && taken_write
+  assign write_strobe = byte_valid && position == POSITION_DATA && taken_live && taken_write
                         && !header_refused && is_writable(access_address) && !shadow_pending;
   // Flag a refused shadow write as its reply says
   // The request can end between the header and the data byte, so the flag follows the header's
   // decision as well as the request at the data byte.
-  assign refused_strobe = byte_valid && position == POSITION_DATA && taken && taken_write
+  assign refused_strobe = byte_valid && position == POSITION_DATA && taken_live && taken_write
                           && is_shadow(access_address) && (header_refused || pending);
 
   // Form the outgoing byte
@@ -104,7 +122,7 @@
       end else if (!byte_data[7]) begin
         out_next = {byte_data[7:6], byte_data[5:0] - 6'd1};
       end
-    end else if (position == POSITION_DATA && taken && !taken_write) begin
+    end else if (position == POSITION_DATA && taken_live && !taken_write) begin
       out_next = read_data;
     end
   end
@@ -114,7 +132,7 @@
   // where it follows in the next cycle. A packet with a gap after its header is outside the
   // interface; its header then assumes a shadow address.
   always_ff @(posedge clk) begin
-    ring_out_valid <= byte_valid;
+    ring_out_valid <= byte_valid && allow;
     ring_out_data <= out_next;
     if (take_header) begin
       if (ring_in_valid) begin
