--- a/rtl/chan_unit.sv
+++ b/rtl/chan_unit.sv
@@ -204,10 +204,6 @@
   logic signed [DIFFERENCE_WIDTH-1:0] difference;
   logic signed [ESTIMATE_WIDTH-1:0] estimate;
 
-  always_ff @(posedge unit_clk) begin
-    difference <= ((DIFFERENCE_WIDTH'(newer_half) + DIFFERENCE_WIDTH'(older_half)) <<< 5) - DIFFERENCE_WIDTH'(estimate);
-  end
-
   // slicer
   logic quarter_done;
   logic quarter_restart;
@@ -242,7 +238,10 @@
     end
   end
 
+  // each stage of the symbol sum loads in the cycle after the one before it
+  // difference then differs from a free-running one between updates, but not when the slicer reads it
   logic half_clk;
+  logic difference_clk;
   logic estimate_clk;
 
   clk_gate u_half_gate (
@@ -257,6 +256,17 @@
     older_half <= HALF_SUM_WIDTH'(held_sum[1]) + HALF_SUM_WIDTH'(held_sum[2]);
   end
 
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
   clk_gate u_estimate_gate (
     .clk(unit_clk),
     .enable(difference_done),
