--- a/rtl/cap_ctrl.sv
+++ b/rtl/cap_ctrl.sv
@@ -51,6 +51,12 @@
   localparam int BITS_PER_WORD_CYCLES = 32 * 4 * QUARTER_CYCLES;
   localparam int HOLD_STALE_CYCLES = 64;
 
+  // no PDU on the advertising channels carries more than 37 bytes, which with the header fill 11 words, so a
+  // capture there is never longer than 11 words
+  localparam logic [6:0] ADVERTISING_WORDS = 7'd11;
+  localparam logic [5:0] FIRST_ADVERTISING_CHANNEL = 6'd37;
+  localparam logic [5:0] LAST_ADVERTISING_CHANNEL = 6'd39;
+
   // a held time never lies more than a few hundred cycles from now, so 12 bits compare it
   localparam int HOLD_WIDTH = 12;
   localparam int UNIT_INDEX_WIDTH = $clog2(N_UNITS);
@@ -158,6 +164,8 @@
   logic [4:0] target_position;
   logic [8:0] target_bit;
   logic final_read;
+  logic advertising;
+  logic [6:0] bounded_limit;
   logic [7:0] length_bound;
   logic [31:0] payload_word;
   logic payload_ready;
@@ -170,8 +178,13 @@
   always_comb begin
     engine = unit[0];
 
+    // the bound goes on the limit, whose every load takes it: channel and limit are held from acceptance, so the
+    // select is steady through a capture, and the length byte's path gains no gate
+    advertising = channel >= FIRST_ADVERTISING_CHANNEL && channel <= LAST_ADVERTISING_CHANNEL;
+    bounded_limit = advertising && length_limit > ADVERTISING_WORDS ? ADVERTISING_WORDS : length_limit;
+
     // the last read stops at the last payload bit
-    length_bound = length_known ? length : 8'(length_limit);
+    length_bound = length_known ? length : 8'(bounded_limit);
     final_read = offset != 5'd0 && reads_done == length_bound;
     target_position = final_read ? last_address_bit[4:0] : 5'd31;
     target_bit = {word, target_position};
@@ -189,10 +202,10 @@
 
     pdu_length = store_append_data[15:8] ^ whitening;
     length_words = (12'd71 + {1'b0, pdu_length, 3'd0}) >> 5;
-    if (length_words < 12'(length_limit))
+    if (length_words < 12'(bounded_limit))
       decoded_length = length_words[7:0];
     else
-      decoded_length = 8'(length_limit);
+      decoded_length = 8'(bounded_limit);
 
     abort_request = unit_write[unit[UNIT_INDEX_WIDTH-1:0]] || unit_write_delayed[unit[UNIT_INDEX_WIDTH-1:0]];
 
