diff -ruN a/rtl/ime_isolation.sv b/rtl/ime_isolation.sv
--- /dev/null
+++ b/rtl/ime_isolation.sv
@@ -0,0 +1,21 @@
+// Operand isolation wrapper
+module ime_isolation #(
+  parameter int WIDTH = 1
+) (
+  input  logic             enable,
+  input  logic [WIDTH-1:0] data,
+  output logic [WIDTH-1:0] isolated
+);
+
+  // Instantiate one kit gate a bit
+  // Synthesis would otherwise merge the isolation into the logic behind it, whose inputs then
+  // follow the shared data while the column is idle.
+  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+    AND2x2_ASAP7_75t_R u_cell (
+      .A (data[i]),
+      .B (enable),
+      .Y (isolated[i])
+    );
+  end
+
+endmodule
diff -ruN a/rtl/ime_rate.sv b/rtl/ime_rate.sv
--- a/rtl/ime_rate.sv
+++ b/rtl/ime_rate.sv
@@ -3,6 +3,7 @@
   parameter int COLUMN = 0
 ) (
   input  logic               clk,
+  input  logic               clock_enable,
   input  logic signed [16:0] column0_mvd0_x,
   input  logic signed [16:0] column0_mvd1_x,
   input  logic [5:0]         vertical_bins0,
@@ -16,6 +17,12 @@
   output logic               pred_flag
 );
 
+  logic signed [16:0] column_mvd0_x;
+  logic signed [16:0] column_mvd1_x;
+  logic [5:0]         column_vertical_bins0;
+  logic [5:0]         column_vertical_bins1;
+  logic               column_merge;
+  logic [2:0]         column_merge_rate;
   logic signed [16:0] mvd0_x;
   logic signed [16:0] mvd1_x;
   logic [5:0]         horizontal_bins0;
@@ -31,9 +38,20 @@
   logic [14:0]        rate_cost;
   logic               cost_pred_flag;
 
+  // Isolate the rate terms that every column shares
+  // They pass only while this column's clock runs, so an idle rate unit stays still.
+  ime_isolation #(
+    .WIDTH (50)
+  ) u_isolation (
+    .enable   (clock_enable),
+    .data     ({column0_mvd0_x, column0_mvd1_x, vertical_bins0, vertical_bins1, merge, merge_rate}),
+    .isolated ({column_mvd0_x, column_mvd1_x, column_vertical_bins0, column_vertical_bins1, column_merge,
+                column_merge_rate})
+  );
+
   // Count the horizontal bins of this column
-  assign mvd0_x = column0_mvd0_x + 17'(4 * COLUMN);
-  assign mvd1_x = column0_mvd1_x + 17'(4 * COLUMN);
+  assign mvd0_x = column_mvd0_x + 17'(4 * COLUMN);
+  assign mvd1_x = column_mvd1_x + 17'(4 * COLUMN);
 
   ime_mvd_bins u_bins0 (
     .mvd       (mvd0_x),
@@ -51,13 +69,13 @@
   end
 
   // Choose the predictor with fewer bins
-  assign bins0 = 7'(horizontal_bins0_q) + 7'(vertical_bins0);
-  assign bins1 = 7'(horizontal_bins1_q) + 7'(vertical_bins1);
+  assign bins0 = 7'(horizontal_bins0_q) + 7'(column_vertical_bins0);
+  assign bins1 = 7'(horizontal_bins1_q) + 7'(column_vertical_bins1);
   assign prefer1 = bins1 < bins0;
 
   always_ff @(posedge clk) begin
-    if (merge) begin
-      rate <= 7'(merge_rate);
+    if (column_merge) begin
+      rate <= 7'(column_merge_rate);
       rate_pred_flag <= 1'b0;
     end else begin
       rate <= (prefer1 ? bins1 : bins0) + 7'd1;
diff -ruN a/rtl/ime_sad_array.sv b/rtl/ime_sad_array.sv
--- a/rtl/ime_sad_array.sv
+++ b/rtl/ime_sad_array.sv
@@ -51,6 +51,7 @@
   logic [5:0]               vertical_bins1;
   logic [5:0]               vertical_bins0_q;
   logic [5:0]               vertical_bins1_q;
+  logic [COLUMNS-1:0]       column_load;
   logic                     merge_early;
   logic                     merge_late;
   logic [2:0]               merge_rate_early;
@@ -129,6 +130,7 @@
     logic [15:0]             column_sad;
 
     assign active = row_valid && column_enable[c];
+    assign column_load[c] = active || drain != '0;
 
     // Keep the column clock running until the group's cost is out
     always_ff @(posedge clk) begin
@@ -141,13 +143,14 @@
 
     ime_clock_gate u_gate (
       .clk         (clk),
-      .enable      (active || drain != '0),
+      .enable      (column_load[c]),
       .test_enable (scan_en),
       .gated_clk   (column_clk)
     );
 
     ime_sad_column u_sad (
       .clk               (column_clk),
+      .clock_enable      (column_load[c]),
       .first             (first_delay[FIRST_DELAY-1]),
       .reference_samples (ref_row[8*c +: 128]),
       .current_samples   (cur_row),
@@ -158,6 +161,7 @@
       .COLUMN (c)
     ) u_rate (
       .clk            (column_clk),
+      .clock_enable   (column_load[c]),
       .column0_mvd0_x (column0_mvd0_x),
       .column0_mvd1_x (column0_mvd1_x),
       .vertical_bins0 (vertical_bins0_q),
diff -ruN a/rtl/ime_sad_column.sv b/rtl/ime_sad_column.sv
--- a/rtl/ime_sad_column.sv
+++ b/rtl/ime_sad_column.sv
@@ -1,6 +1,7 @@
 // SAD column
 module ime_sad_column (
   input  logic         clk,
+  input  logic         clock_enable,
   input  logic         first,
   input  logic [127:0] reference_samples,
   input  logic [127:0] current_samples,
@@ -20,6 +21,7 @@
   logic [10:0]               half_sum_low;
   logic [10:0]               half_sum_high;
   logic [11:0]               row_sum;
+  logic                      column_first;
 
   // Register the operands
   always_ff @(posedge clk) begin
@@ -50,13 +52,24 @@
     quarter_sum_q <= quarter_sum;
   end
 
+  // Isolate the group start
+  // Every column shares the start flag, which would otherwise switch the accumulator's input
+  // logic of an idle column while other columns work.
+  ime_isolation #(
+    .WIDTH (1)
+  ) u_first_isolation (
+    .enable   (clock_enable),
+    .data     (first),
+    .isolated (column_first)
+  );
+
   // Accumulate the rows
   assign half_sum_low = 11'(quarter_sum_q[0]) + 11'(quarter_sum_q[1]);
   assign half_sum_high = 11'(quarter_sum_q[2]) + 11'(quarter_sum_q[3]);
   assign row_sum = 12'(half_sum_low) + 12'(half_sum_high);
 
   always_ff @(posedge clk) begin
-    if (first) begin
+    if (column_first) begin
       sad <= 16'(row_sum);
     end else begin
       sad <= sad + 16'(row_sum);
