--- a/rtl/chan_unit.sv
+++ b/rtl/chan_unit.sv
@@ -174,13 +174,23 @@
     end
   end
 
-  always_ff @(posedge unit_clk) begin
+  // quarter sums load only on the mark, and a restart comes only with one
+  logic sum_clk;
+
+  clk_gate u_sum_gate (
+    .clk(unit_clk),
+    .enable(lane_mark),
+    .test_enable(scan_en),
+    .gated_clk(sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     if (restart) begin
       quarter_sum <= '0;
       held_sum[0] <= '0;
       held_sum[1] <= '0;
       held_sum[2] <= '0;
-    end else if (lane_mark) begin
+    end else begin
       quarter_sum <= running_total;
       held_sum[0] <= quarter_sum;
       held_sum[1] <= held_sum[0];
@@ -194,12 +204,6 @@
   logic signed [DIFFERENCE_WIDTH-1:0] difference;
   logic signed [ESTIMATE_WIDTH-1:0] estimate;
 
-  always_ff @(posedge unit_clk) begin
-    newer_half <= HALF_SUM_WIDTH'(quarter_sum) + HALF_SUM_WIDTH'(held_sum[0]);
-    older_half <= HALF_SUM_WIDTH'(held_sum[1]) + HALF_SUM_WIDTH'(held_sum[2]);
-    difference <= ((DIFFERENCE_WIDTH'(newer_half) + DIFFERENCE_WIDTH'(older_half)) <<< 5) - DIFFERENCE_WIDTH'(estimate);
-  end
-
   // slicer
   logic quarter_done;
   logic quarter_restart;
@@ -234,13 +238,47 @@
     end
   end
 
-  always_ff @(posedge unit_clk) begin
-    if (difference_done) begin
-      if (difference_restart) begin
-        estimate <= '0;
-      end else begin
-        estimate <= estimate + ESTIMATE_WIDTH'(difference >>> 5);
-      end
+  // each stage of the symbol sum loads in the cycle after the one before it
+  // difference then differs from a free-running one between updates, but not when the slicer reads it
+  logic half_clk;
+  logic difference_clk;
+  logic estimate_clk;
+
+  clk_gate u_half_gate (
+    .clk(unit_clk),
+    .enable(quarter_done),
+    .test_enable(scan_en),
+    .gated_clk(half_clk)
+  );
+
+  always_ff @(posedge half_clk) begin
+    newer_half <= HALF_SUM_WIDTH'(quarter_sum) + HALF_SUM_WIDTH'(held_sum[0]);
+    older_half <= HALF_SUM_WIDTH'(held_sum[1]) + HALF_SUM_WIDTH'(held_sum[2]);
+  end
+
+  clk_gate u_difference_gate (
+    .clk(unit_clk),
+    .enable(half_done),
+    .test_enable(scan_en),
+    .gated_clk(difference_clk)
+  );
+
+  always_ff @(posedge difference_clk) begin
+    difference <= ((DIFFERENCE_WIDTH'(newer_half) + DIFFERENCE_WIDTH'(older_half)) <<< 5) - DIFFERENCE_WIDTH'(estimate);
+  end
+
+  clk_gate u_estimate_gate (
+    .clk(unit_clk),
+    .enable(difference_done),
+    .test_enable(scan_en),
+    .gated_clk(estimate_clk)
+  );
+
+  always_ff @(posedge estimate_clk) begin
+    if (difference_restart) begin
+      estimate <= '0;
+    end else begin
+      estimate <= estimate + ESTIMATE_WIDTH'(difference >>> 5);
     end
   end
 
