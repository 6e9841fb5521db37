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
