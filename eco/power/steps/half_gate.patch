--- a/rtl/chan_unit.sv
+++ b/rtl/chan_unit.sv
@@ -205,8 +205,6 @@
   logic signed [ESTIMATE_WIDTH-1:0] estimate;
 
   always_ff @(posedge unit_clk) begin
-    newer_half <= HALF_SUM_WIDTH'(quarter_sum) + HALF_SUM_WIDTH'(held_sum[0]);
-    older_half <= HALF_SUM_WIDTH'(held_sum[1]) + HALF_SUM_WIDTH'(held_sum[2]);
     difference <= ((DIFFERENCE_WIDTH'(newer_half) + DIFFERENCE_WIDTH'(older_half)) <<< 5) - DIFFERENCE_WIDTH'(estimate);
   end
 
@@ -244,8 +242,21 @@
     end
   end
 
+  logic half_clk;
   logic estimate_clk;
 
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
   clk_gate u_estimate_gate (
     .clk(unit_clk),
     .enable(difference_done),
