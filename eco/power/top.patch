--- a/rtl/upland_rx.sv
+++ b/rtl/upland_rx.sv
@@ -117,6 +117,7 @@
   ) u_regfile (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .request(request),
     .request_addr(request_addr),
     .request_wdata(request_wdata),
@@ -331,6 +332,7 @@
   ) u_corr0 (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .bus_mark(root_mark),
     .bus_mark_phase(root_mark_phase),
     .unit_bit(engine_bit[0]),
@@ -372,6 +374,7 @@
   ) u_corr1 (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .bus_mark(root_mark),
     .bus_mark_phase(root_mark_phase),
     .unit_bit(engine_bit[1]),
@@ -538,6 +541,7 @@
   pkt_store u_pkt_store (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .reserve(store_reserve),
     .append_valid(store_append_valid),
     .append_data(store_append_data),
