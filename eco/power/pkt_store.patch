--- a/rtl/pkt_store.sv
+++ b/rtl/pkt_store.sv
@@ -3,6 +3,7 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   input  logic                 reserve,
   input  logic                 append_valid,
@@ -88,37 +89,70 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_pointer <= '0;
-      commit_pointer <= '0;
-      read_pointer <= '0;
-      header_pointer <= '0;
       used_count <= 12'd0;
       committed_count <= 12'd0;
-      open_count <= 8'd0;
       room <= 12'(STORE_WORDS);
     end else begin
       used_count <= used_count + {{3{used_step[8]}}, used_step};
       room <= room - {{3{used_step[8]}}, used_step};
-      if (reserve) begin
-        header_pointer <= write_pointer;
-        write_pointer <= advance(write_pointer);
-        open_count <= open_count + 8'd1;
-      end else if (append_valid) begin
-        write_pointer <= advance(write_pointer);
-        open_count <= open_count + 8'd1;
-      end else if (commit_valid) begin
-        commit_pointer <= write_pointer;
-        open_count <= 8'd0;
-      end else if (abort) begin
-        write_pointer <= commit_pointer;
-        open_count <= 8'd0;
-      end
-      if (read_issue)
-        read_pointer <= advance(read_pointer);
       committed_count <= committed_count + {{3{committed_step[8]}}, committed_step};
     end
   end
 
+  // capture pointers, loaded on a command
+  // a gate in front of registers with a reset stays open while the reset is asserted, so that the
+  // registers are also reset on a clock edge where a simulator sees no edge of the reset
+  logic command;
+  logic command_clk;
+
+  assign command = reserve || append_valid || commit_valid || abort;
+
+  clk_gate u_command_gate (
+    .clk(clk),
+    .enable(command || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(command_clk)
+  );
+
+  always_ff @(posedge command_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_pointer <= '0;
+      commit_pointer <= '0;
+      header_pointer <= '0;
+      open_count <= 8'd0;
+    end else if (reserve) begin
+      header_pointer <= write_pointer;
+      write_pointer <= advance(write_pointer);
+      open_count <= open_count + 8'd1;
+    end else if (append_valid) begin
+      write_pointer <= advance(write_pointer);
+      open_count <= open_count + 8'd1;
+    end else if (commit_valid) begin
+      commit_pointer <= write_pointer;
+      open_count <= 8'd0;
+    end else begin
+      write_pointer <= commit_pointer;
+      open_count <= 8'd0;
+    end
+  end
+
+  // drain pointer
+  logic read_clk;
+
+  clk_gate u_read_gate (
+    .clk(clk),
+    .enable(read_issue || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge rst_n) begin
+    if (!rst_n)
+      read_pointer <= '0;
+    else
+      read_pointer <= advance(read_pointer);
+  end
+
   // macro requests
   for (genvar j = 0; j < STORE_RAMS; j++) begin : g_ram
     logic hit_write;
@@ -139,10 +173,19 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    logic addr_clk;
+
+    clk_gate u_addr_gate (
+      .clk(clk),
+      .enable(hit_write || hit_read),
+      .test_enable(scan_en),
+      .gated_clk(addr_clk)
+    );
+
+    always_ff @(posedge addr_clk) begin
       if (hit_write)
         ram_addr[9*j +: 9] <= write_address[8:0];
-      else if (hit_read)
+      else
         ram_addr[9*j +: 9] <= read_pointer[8:0];
     end
 
@@ -150,9 +193,17 @@
       !(hit_write && hit_read));
   end
 
-  always_ff @(posedge clk) begin
-    if (write_request)
-      ram_wdata <= commit_valid ? commit_header : append_data;
+  logic wdata_clk;
+
+  clk_gate u_wdata_gate (
+    .clk(clk),
+    .enable(write_request),
+    .test_enable(scan_en),
+    .gated_clk(wdata_clk)
+  );
+
+  always_ff @(posedge wdata_clk) begin
+    ram_wdata <= commit_valid ? commit_header : append_data;
   end
 
   // read data returns in the second cycle after the request
@@ -181,19 +232,29 @@
     push_last = words_left == 9'd1;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic push_clk;
+
+  clk_gate u_push_gate (
+    .clk(clk),
+    .enable(push || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(push_clk)
+  );
+
+  always_ff @(posedge push_clk or negedge rst_n) begin
     if (!rst_n)
       words_left <= 9'd0;
-    else if (push) begin
-      if (words_left == 9'd0)
-        words_left <= 9'(push_data[7:0]) + 9'd1;
-      else
-        words_left <= words_left - 9'd1;
-    end
+    else if (words_left == 9'd0)
+      words_left <= 9'(push_data[7:0]) + 9'd1;
+    else
+      words_left <= words_left - 9'd1;
   end
 
   // output queue
+  // the entries are read through a copy of the whole array, since a reader would otherwise take an
+  // array that is written under several clocks and read by index for a memory with a write port on each
   logic [32:0] queue [QUEUE_DEPTH];
+  logic [32:0] queue_read [QUEUE_DEPTH];
   logic [QUEUE_INDEX_WIDTH-1:0] queue_head;
   logic [QUEUE_INDEX_WIDTH-1:0] queue_tail;
   logic pop;
@@ -229,18 +290,40 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push)
-      queue[queue_tail] <= {push_last, push_data};
+  // queue entries, one gate each
+  logic [QUEUE_DEPTH-1:0] entry_clk;
+
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
+    clk_gate u_gate (
+      .clk(clk),
+      .enable(push && queue_tail == QUEUE_INDEX_WIDTH'(i)),
+      .test_enable(scan_en),
+      .gated_clk(entry_clk[i])
+    );
+
+    always_ff @(posedge entry_clk[i]) begin
+      queue[i] <= {push_last, push_data};
+    end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign queue_read = queue;
+
+  logic pop_clk;
+
+  clk_gate u_pop_gate (
+    .clk(clk),
+    .enable(pop || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(pop_clk)
+  );
+
+  always_ff @(posedge pop_clk or negedge rst_n) begin
     if (!rst_n) begin
       cap_last <= 1'b0;
       cap_data <= 32'd0;
-    end else if (pop) begin
-      cap_last <= queue[queue_head][32];
-      cap_data <= queue[queue_head][31:0];
+    end else begin
+      cap_last <= queue_read[queue_head][32];
+      cap_data <= queue_read[queue_head][31:0];
     end
   end
 
