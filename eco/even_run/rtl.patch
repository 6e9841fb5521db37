--- a/rtl/corr_engine.sv
+++ b/rtl/corr_engine.sv
@@ -575,6 +575,7 @@
   // candidate collectors
   logic [UNITS-1:0] collector_open;
   logic [UNITS-1:0] run_open;
+  logic [UNITS-1:0] third_match;
   logic [1:0] position [UNITS];
   logic [5:0] best_distance [UNITS];
   logic [1:0] run_start [UNITS];
@@ -588,6 +589,7 @@
   logic [1:0] collect_start;
   logic [2:0] collect_length;
   logic collect_run_open;
+  logic collect_third_match;
   logic collect_keep_open;
   logic collect_decide;
   logic [1:0] collect_chosen;
@@ -602,6 +604,7 @@
     collect_start = run_start[stage8_index];
     collect_length = run_length[stage8_index];
     collect_run_open = run_open[stage8_index];
+    collect_third_match = third_match[stage8_index];
     collect_keep_open = 1'b0;
     collect_decide = 1'b0;
 
@@ -630,7 +633,10 @@
     end
 
     // middle of the first run of best positions, the earlier when even
-    collect_chosen = collect_start + 2'((collect_length - 3'd1) >> 1);
+    // a run of two at the window's first position takes its later position when the third position matched
+    // too, since the earlier one is a quarter symbol early when the boundary lies on a mark
+    collect_chosen = collect_start + 2'((collect_length - 3'd1) >> 1)
+                     + 2'(collect_start == 2'd0 && collect_length == 3'd2 && collect_third_match);
     collect_onehot = stage8_active ? UNITS'(1) << stage8_index : '0;
   end
 
@@ -638,6 +644,7 @@
     if (!rst_n) begin
       collector_open <= '0;
       run_open <= '0;
+      third_match <= '0;
       for (int i = 0; i < UNITS; i++) begin
         position[i] <= 2'd0;
         best_distance[i] <= 6'd0;
@@ -653,6 +660,8 @@
         best_distance[stage8_index] <= collect_best;
         run_start[stage8_index] <= collect_start;
         run_length[stage8_index] <= collect_length;
+        if (collect_position == 2'd2)
+          third_match[stage8_index] <= collect_match;
       end
     end
   end
