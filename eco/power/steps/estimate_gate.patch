--- a/rtl/chan_unit.sv
+++ b/rtl/chan_unit.sv
@@ -244,13 +244,20 @@
     end
   end
 
-  always_ff @(posedge unit_clk) begin
-    if (difference_done) begin
-      if (difference_restart) begin
-        estimate <= '0;
-      end else begin
-        estimate <= estimate + ESTIMATE_WIDTH'(difference >>> 5);
-      end
+  logic estimate_clk;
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
 
