--- a/rtl/corr_engine.sv
+++ b/rtl/corr_engine.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   input  logic                 bus_mark,
   input  logic [1:0]           bus_mark_phase,
@@ -101,9 +102,20 @@
   end
 
   // quarter timestamp of the batch whose candidates are decided
-  always_ff @(posedge clk) begin
-    if (slot == 5'(DECIDE_TIME_SLOT))
-      decide_time <= cycle_count - 32'(REQUEST_DELAY + DECIDE_TIME_SLOT);
+  logic decide_time_load;
+  logic decide_time_clk;
+
+  assign decide_time_load = slot == 5'(DECIDE_TIME_SLOT);
+
+  clk_gate u_decide_time_gate (
+    .clk(clk),
+    .enable(decide_time_load),
+    .test_enable(scan_en),
+    .gated_clk(decide_time_clk)
+  );
+
+  always_ff @(posedge decide_time_clk) begin
+    decide_time <= cycle_count - 32'(REQUEST_DELAY + DECIDE_TIME_SLOT);
   end
 
   // unit fetch
@@ -156,20 +168,39 @@
 
   // a write blocks the unit's matches until its restart reaches the engine
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int i = 0; i < UNITS; i++)
-        symbol_count[i] <= 9'd0;
-      filled <= '0;
+    if (!rst_n)
       pending <= '0;
-    end else begin
-      if (fetch_valid) begin
+    else
+      pending <= (pending & ~start_clear) | unit_write;
+  end
+
+  // symbol counts, one gate per unit
+  // a gate in front of registers with a reset stays open while the reset is asserted, so that the
+  // registers are also reset on a clock edge where a simulator sees no edge of the reset
+  logic [UNITS-1:0] count_load;
+  logic [UNITS-1:0] count_clk;
+
+  assign count_load = fetch_valid ? fetch_onehot : '0;
+
+  for (genvar i = 0; i < UNITS; i++) begin : g_count
+    clk_gate u_gate (
+      .clk(clk),
+      .enable(count_load[i] || !rst_n),
+      .test_enable(scan_en),
+      .gated_clk(count_clk[i])
+    );
+
+    always_ff @(posedge count_clk[i] or negedge rst_n) begin
+      if (!rst_n) begin
+        symbol_count[i] <= 9'd0;
+        filled[i] <= 1'b0;
+      end else begin
         if (batch_phase == 2'd3)
-          symbol_count[fetch_index] <= next_bit_index;
+          symbol_count[i] <= next_bit_index;
         else
-          symbol_count[fetch_index] <= fetch_bit_index;
-        filled[fetch_index] <= fetch_filled || fetch_bit_index >= 9'(ARMED_BIT);
+          symbol_count[i] <= fetch_bit_index;
+        filled[i] <= fetch_filled || fetch_bit_index >= 9'(ARMED_BIT);
       end
-      pending <= (pending & ~start_clear) | unit_write;
     end
   end
 
@@ -641,27 +672,40 @@
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+    if (!rst_n)
       collector_open <= '0;
-      run_open <= '0;
-      third_match <= '0;
-      for (int i = 0; i < UNITS; i++) begin
+    else
+      collector_open <= (collector_open & ~unit_write & ~collect_onehot)
+                        | (collect_keep_open ? collect_onehot : '0);
+  end
+
+  // collector state, one gate per unit
+  logic [UNITS-1:0] collector_clk;
+
+  for (genvar i = 0; i < UNITS; i++) begin : g_collector
+    clk_gate u_gate (
+      .clk(clk),
+      .enable(collect_onehot[i] || !rst_n),
+      .test_enable(scan_en),
+      .gated_clk(collector_clk[i])
+    );
+
+    always_ff @(posedge collector_clk[i] or negedge rst_n) begin
+      if (!rst_n) begin
+        run_open[i] <= 1'b0;
+        third_match[i] <= 1'b0;
         position[i] <= 2'd0;
         best_distance[i] <= 6'd0;
         run_start[i] <= 2'd0;
         run_length[i] <= 3'd0;
-      end
-    end else begin
-      collector_open <= (collector_open & ~unit_write & ~collect_onehot)
-                        | (collect_keep_open ? collect_onehot : '0);
-      if (stage8_active) begin
-        run_open[stage8_index] <= collect_run_open;
-        position[stage8_index] <= collect_position + 2'd1;
-        best_distance[stage8_index] <= collect_best;
-        run_start[stage8_index] <= collect_start;
-        run_length[stage8_index] <= collect_length;
+      end else begin
+        run_open[i] <= collect_run_open;
+        position[i] <= collect_position + 2'd1;
+        best_distance[i] <= collect_best;
+        run_start[i] <= collect_start;
+        run_length[i] <= collect_length;
         if (collect_position == 2'd2)
-          third_match[stage8_index] <= collect_match;
+          third_match[i] <= collect_match;
       end
     end
   end
