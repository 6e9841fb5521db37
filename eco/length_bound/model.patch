diff -ruN a/model/ble.py b/model/ble.py
--- a/model/ble.py
+++ b/model/ble.py
@@ -4,6 +4,8 @@
 SAMPLE_RATE_HZ = 400_000_000
 ADVERTISING_CHANNELS = (37, 38, 39)
 ADVERTISING_CRC_INIT = 0x555555
+# no PDU on the advertising channels carries more than 37 bytes after its header
+ADVERTISING_LONGEST_PDU = 37
 INTERFRAME_SPACE_US = 150
 SCAN_REQUEST = 0x3
 SCAN_RESPONSE = 0x4
@@ -129,3 +131,15 @@
 
 def payload_words(pdu_length):
     return -(-(40 + 8 * pdu_length) // 32)
+
+
+# a capture on an advertising channel never runs longer than the longest advertising PDU, so a misread length
+# field there cannot lengthen it, while a data channel keeps the whole of CAP_LEN
+ADVERTISING_WORDS = payload_words(ADVERTISING_LONGEST_PDU)
+
+
+def capture_limit(capture_length, channel):
+    limit = max(capture_length, 1)
+    if channel in ADVERTISING_CHANNELS:
+        limit = min(limit, ADVERTISING_WORDS)
+    return limit
diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -3,7 +3,7 @@
 import numpy
 
 from model import registers
-from model.ble import payload_words, whitening_sequence
+from model.ble import capture_limit, payload_words, whitening_sequence
 from model.correlate import PHASES, choose_position, window_distances
 from model.frontend import LANES, FrontEnd
 from model.signal import scenario_samples
@@ -232,7 +232,8 @@
             return capture
         mask = whitening_sequence(candidate.segment.config.channel, 16)
         pdu_length = sum((header_bits[8 + position] ^ mask[8 + position]) << position for position in range(8))
-        capture.length = min(max(settings.capture_length, 1), payload_words(pdu_length))
+        capture.length = min(capture_limit(settings.capture_length, candidate.segment.config.channel),
+                             payload_words(pdu_length))
         capture.last_quarter = candidate.chosen_quarter + PHASES * 32 * capture.length
         return capture
 
