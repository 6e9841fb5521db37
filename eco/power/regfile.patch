--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
   input  logic request,
   input  logic [9:0] request_addr,
   input  logic [31:0] request_wdata,
@@ -116,13 +117,19 @@
   logic [31:0] access_wdata;
   logic access_write;
   logic [11:0] access_offset;
+  logic access_clk;
 
-  always_ff @(posedge clk) begin
-    if (start_access) begin
-      access_addr <= request_addr;
-      access_wdata <= request_wdata;
-      access_write <= request_write;
-    end
+  clk_gate u_access_gate (
+    .clk(clk),
+    .enable(start_access),
+    .test_enable(scan_en),
+    .gated_clk(access_clk)
+  );
+
+  always_ff @(posedge access_clk) begin
+    access_addr <= request_addr;
+    access_wdata <= request_wdata;
+    access_write <= request_write;
   end
 
   assign access_offset = {access_addr, 2'b00};
@@ -236,51 +243,59 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (access_state == DECODE) begin
-      read_global <= global_word;
-      read_unit <= unit_fields;
-      read_from_unit <= unit_hit;
-      read_error <= !unit_hit && !global_hit;
-    end
+  logic read_clk;
+
+  clk_gate u_read_gate (
+    .clk(clk),
+    .enable(access_state == DECODE),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_global <= global_word;
+    read_unit <= unit_fields;
+    read_from_unit <= unit_hit;
+    read_error <= !unit_hit && !global_hit;
   end
 
   assign read_unit_word = {read_unit[UNIT_FIELDS_WIDTH-1 -: CENTER_WIDTH], 2'b0, read_unit[8:3], 5'b0, read_unit[2:0]};
 
   // crossing registers, loaded only in EXECUTE and read by the bridge
   // only while the acknowledge is high
-  always_ff @(posedge clk) begin
-    if (access_state == EXECUTE) begin
-      if (read_error) begin
-        response_rdata <= '0;
-      end else if (read_from_unit) begin
-        response_rdata <= read_unit_word;
-      end else begin
-        response_rdata <= read_global;
-      end
-      response_error <= read_error;
+  logic response_clk;
+
+  clk_gate u_response_gate (
+    .clk(clk),
+    .enable(access_state == EXECUTE),
+    .test_enable(scan_en),
+    .gated_clk(response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    if (read_error) begin
+      response_rdata <= '0;
+    end else if (read_from_unit) begin
+      response_rdata <= read_unit_word;
+    end else begin
+      response_rdata <= read_global;
     end
+    response_error <= read_error;
   end
 
   // global registers
+  // fields under eight bits share the core clock
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold <= THRESHOLD_RESET;
-      gate_limit <= GATE_RESET;
       capture_length <= CAP_LEN_RESET;
       dc_shift <= DC_SHIFT_RESET;
       dc_enable <= DC_ENABLE_RESET;
-      iq_gain <= '0;
-      iq_phase <= '0;
-      access_address <= {96'b0, AA0_RESET};
       irq_enable <= '0;
     end else begin
       if (write_threshold) begin
         threshold <= access_wdata[DISTANCE_WIDTH-1:0];
       end
-      if (write_gate) begin
-        gate_limit <= access_wdata[GATE_WIDTH-1:0];
-      end
       if (write_cap_len) begin
         capture_length <= access_wdata[CAP_LEN_WIDTH-1:0];
       end
@@ -288,36 +303,88 @@
         dc_shift <= access_wdata[3:0];
         dc_enable <= access_wdata[8];
       end
-      if (write_iq_coef) begin
-        iq_gain <= access_wdata[COEF_WIDTH-1:0];
-        iq_phase <= access_wdata[16 +: COEF_WIDTH];
-      end
-      for (int index = 0; index < 4; index++) begin
-        if (write_access_address[index]) begin
-          access_address[index*32 +: 32] <= access_wdata;
-        end
-      end
       if (write_irq_enable) begin
         irq_enable <= access_wdata[3:0];
       end
     end
   end
 
-  // unit configuration
-  always_ff @(posedge clk or negedge rst_n) begin
+  // a gate in front of registers with a reset stays open while the reset is asserted, so that the
+  // registers are also reset on a clock edge where a simulator sees no edge of the reset
+  logic gate_limit_clk;
+  logic iq_coef_clk;
+
+  clk_gate u_gate_limit_gate (
+    .clk(clk),
+    .enable(write_gate || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(gate_limit_clk)
+  );
+
+  always_ff @(posedge gate_limit_clk or negedge rst_n) begin
+    if (!rst_n)
+      gate_limit <= GATE_RESET;
+    else
+      gate_limit <= access_wdata[GATE_WIDTH-1:0];
+  end
+
+  clk_gate u_iq_coef_gate (
+    .clk(clk),
+    .enable(write_iq_coef || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(iq_coef_clk)
+  );
+
+  always_ff @(posedge iq_coef_clk or negedge rst_n) begin
     if (!rst_n) begin
-      unit_enable <= '0;
-      unit_aa_select <= '0;
-      unit_channel <= '0;
-      unit_center <= '0;
+      iq_gain <= '0;
+      iq_phase <= '0;
     end else begin
-      for (int unit = 0; unit < N_UNITS; unit++) begin
-        if (unit_write[unit]) begin
-          unit_enable[unit] <= access_wdata[0];
-          unit_aa_select[unit*2 +: 2] <= access_wdata[2:1];
-          unit_channel[unit*6 +: 6] <= access_wdata[13:8];
-          unit_center[unit*CENTER_WIDTH +: CENTER_WIDTH] <= access_wdata[16 +: CENTER_WIDTH];
-        end
+      iq_gain <= access_wdata[COEF_WIDTH-1:0];
+      iq_phase <= access_wdata[16 +: COEF_WIDTH];
+    end
+  end
+
+  logic [3:0] access_address_clk;
+
+  for (genvar index = 0; index < 4; index++) begin : g_access_address
+    clk_gate u_gate (
+      .clk(clk),
+      .enable(write_access_address[index] || !rst_n),
+      .test_enable(scan_en),
+      .gated_clk(access_address_clk[index])
+    );
+
+    always_ff @(posedge access_address_clk[index] or negedge rst_n) begin
+      if (!rst_n)
+        access_address[index*32 +: 32] <= index == 0 ? AA0_RESET : 32'd0;
+      else
+        access_address[index*32 +: 32] <= access_wdata;
+    end
+  end
+
+  // unit configuration, one gate per unit
+  logic [N_UNITS-1:0] unit_config_clk;
+
+  for (genvar unit = 0; unit < N_UNITS; unit++) begin : g_unit
+    clk_gate u_gate (
+      .clk(clk),
+      .enable(unit_write[unit] || !rst_n),
+      .test_enable(scan_en),
+      .gated_clk(unit_config_clk[unit])
+    );
+
+    always_ff @(posedge unit_config_clk[unit] or negedge rst_n) begin
+      if (!rst_n) begin
+        unit_enable[unit] <= 1'b0;
+        unit_aa_select[unit*2 +: 2] <= '0;
+        unit_channel[unit*6 +: 6] <= '0;
+        unit_center[unit*CENTER_WIDTH +: CENTER_WIDTH] <= '0;
+      end else begin
+        unit_enable[unit] <= access_wdata[0];
+        unit_aa_select[unit*2 +: 2] <= access_wdata[2:1];
+        unit_channel[unit*6 +: 6] <= access_wdata[13:8];
+        unit_center[unit*CENTER_WIDTH +: CENTER_WIDTH] <= access_wdata[16 +: CENTER_WIDTH];
       end
     end
   end
@@ -333,20 +400,74 @@
     if (!rst_n) begin
       irq_status <= '0;
       irq_level <= 1'b0;
-      record_count <= '0;
-      drop_busy_count <= '0;
-      drop_full_count <= '0;
-      abort_count <= '0;
     end else begin
       irq_status <= (irq_status & ~clear_bits) | event_bits;
       irq_level <= |(irq_status & irq_enable);
-      record_count <= record_count + 16'(event_commit);
-      drop_busy_count <= drop_busy_count + 16'(event_drop_busy);
-      drop_full_count <= drop_full_count + 16'(event_drop_full);
-      abort_count <= abort_count + 16'(event_abort);
     end
   end
 
+  // each counter is clocked only by its own event
+  logic record_clk;
+  logic drop_busy_clk;
+  logic drop_full_clk;
+  logic abort_clk;
+
+  clk_gate u_record_gate (
+    .clk(clk),
+    .enable(event_commit || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(record_clk)
+  );
+
+  always_ff @(posedge record_clk or negedge rst_n) begin
+    if (!rst_n)
+      record_count <= '0;
+    else
+      record_count <= record_count + 16'd1;
+  end
+
+  clk_gate u_drop_busy_gate (
+    .clk(clk),
+    .enable(event_drop_busy != 2'd0 || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(drop_busy_clk)
+  );
+
+  always_ff @(posedge drop_busy_clk or negedge rst_n) begin
+    if (!rst_n)
+      drop_busy_count <= '0;
+    else
+      drop_busy_count <= drop_busy_count + 16'(event_drop_busy);
+  end
+
+  clk_gate u_drop_full_gate (
+    .clk(clk),
+    .enable(event_drop_full || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(drop_full_clk)
+  );
+
+  always_ff @(posedge drop_full_clk or negedge rst_n) begin
+    if (!rst_n)
+      drop_full_count <= '0;
+    else
+      drop_full_count <= drop_full_count + 16'd1;
+  end
+
+  clk_gate u_abort_gate (
+    .clk(clk),
+    .enable(event_abort || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(abort_clk)
+  );
+
+  always_ff @(posedge abort_clk or negedge rst_n) begin
+    if (!rst_n)
+      abort_count <= '0;
+    else
+      abort_count <= abort_count + 16'd1;
+  end
+
   // time base
   // all ones in reset, so the count reads 0 in cycle 0
   always_ff @(posedge clk or negedge rst_n) begin
