--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -137,7 +137,7 @@
   assign unit_hit = access_addr[9:6] == UNIT_CFG_OFFSET[11:8] && 32'(unit_index) < N_UNITS;
 
   logic [3:0] irq_status;
-  logic [3:0] irq_enable;
+  logic [4:0] irq_enable;
   logic [15:0] record_count;
   logic [15:0] drop_busy_count;
   logic [15:0] drop_full_count;
@@ -298,7 +298,7 @@
         end
       end
       if (write_irq_enable) begin
-        irq_enable <= access_wdata[3:0];
+        irq_enable <= access_wdata[4:0];
       end
     end
   end
@@ -339,7 +339,7 @@
       abort_count <= '0;
     end else begin
       irq_status <= (irq_status & ~clear_bits) | event_bits;
-      irq_level <= |(irq_status & irq_enable);
+      irq_level <= |(irq_status & irq_enable[3:0]) || (irq_enable[4] && store_committed_nonempty);
       record_count <= record_count + 16'(event_commit);
       drop_busy_count <= drop_busy_count + 16'(event_drop_busy);
       drop_full_count <= drop_full_count + 16'(event_drop_full);
