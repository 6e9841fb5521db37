--- a/rtl/hist_ram.sv
+++ b/rtl/hist_ram.sv
@@ -19,7 +19,7 @@
     .addr0(addr),
     .din0(wdata),
     .dout0(macro_rdata),
-    .clk1(clk),
+    .clk1(1'b0),
     .csb1(1'b1),
     .addr1(8'd0),
     .dout1(unused_rdata)
--- a/rtl/store_ram.sv
+++ b/rtl/store_ram.sv
@@ -19,7 +19,7 @@
     .addr0(addr),
     .din0(wdata),
     .dout0(macro_rdata),
-    .clk1(clk),
+    .clk1(1'b0),
     .csb1(1'b1),
     .addr1(9'd0),
     .dout1(unused_rdata)
