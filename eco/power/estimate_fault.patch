--- a/rtl/chan_unit.sv
+++ b/rtl/chan_unit.sv
@@ -269,7 +269,7 @@
 
   clk_gate u_estimate_gate (
     .clk(unit_clk),
-    .enable(difference_done),
+    .enable(half_done),
     .test_enable(scan_en),
     .gated_clk(estimate_clk)
   );
