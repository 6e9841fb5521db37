--- a/rtl/cap_ctrl.sv
+++ b/rtl/cap_ctrl.sv
@@ -51,6 +51,12 @@
   localparam int BITS_PER_WORD_CYCLES = 32 * 4 * QUARTER_CYCLES;
   localparam int HOLD_STALE_CYCLES = 64;
 
+  // no PDU on the advertising channels carries more than 37 bytes, which fit 11 words, so a length field that
+  // gives more words there was misread
+  localparam logic [11:0] ADVERTISING_WORDS = 12'd11;
+  localparam logic [5:0] FIRST_ADVERTISING_CHANNEL = 6'd37;
+  localparam logic [5:0] LAST_ADVERTISING_CHANNEL = 6'd39;
+
   // a held time never lies more than a few hundred cycles from now, so 12 bits compare it
   localparam int HOLD_WIDTH = 12;
   localparam int UNIT_INDEX_WIDTH = $clog2(N_UNITS);
@@ -163,6 +169,7 @@
   logic payload_ready;
   logic [7:0] pdu_length;
   logic [11:0] length_words;
+  logic advertising;
   logic [7:0] decoded_length;
   logic abort_request;
   logic [8:0] first_payload_bit;
@@ -194,6 +201,11 @@
     else
       decoded_length = 8'(length_limit);
 
+    // the bound overrides the decoded length last, so that the change stays behind the released logic
+    advertising = channel >= FIRST_ADVERTISING_CHANNEL && channel <= LAST_ADVERTISING_CHANNEL;
+    if (advertising && length_words > ADVERTISING_WORDS && decoded_length > 8'(ADVERTISING_WORDS))
+      decoded_length = 8'(ADVERTISING_WORDS);
+
     abort_request = unit_write[unit[UNIT_INDEX_WIDTH-1:0]] || unit_write_delayed[unit[UNIT_INDEX_WIDTH-1:0]];
 
     if (last_address_bit == 9'(HISTORY_BITS - 1))
