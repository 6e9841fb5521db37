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
@@ -129,3 +131,22 @@
 
 def payload_words(pdu_length):
     return -(-(40 + 8 * pdu_length) // 32)
+
+
+# bound on a PDU length read on an advertising channel, for a misread length bit
+# "none" reads the field as it is (release 1.1), "clamp" takes the longest advertising PDU for a longer
+# length, "low_bits" drops bits 6 and 7 of the field, and "low_bits_clamp" drops them and then clamps
+LENGTH_BOUND = "clamp"
+LENGTH_BOUNDS = ("none", "clamp", "low_bits", "low_bits_clamp")
+
+
+def bounded_length(pdu_length, channel):
+    if LENGTH_BOUND not in LENGTH_BOUNDS:
+        raise ValueError("unknown length bound " + LENGTH_BOUND)
+    if LENGTH_BOUND == "none" or channel not in ADVERTISING_CHANNELS:
+        return pdu_length
+    if LENGTH_BOUND in ("low_bits", "low_bits_clamp"):
+        pdu_length &= 0x3F
+    if LENGTH_BOUND in ("clamp", "low_bits_clamp"):
+        pdu_length = min(pdu_length, ADVERTISING_LONGEST_PDU)
+    return pdu_length
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -3,7 +3,7 @@
 import numpy
 
 from model import registers
-from model.ble import payload_words, whitening_sequence
+from model.ble import bounded_length, payload_words, whitening_sequence
 from model.correlate import PHASES, choose_position, window_distances
 from model.frontend import LANES, FrontEnd
 from model.signal import scenario_samples
@@ -232,6 +232,7 @@
             return capture
         mask = whitening_sequence(candidate.segment.config.channel, 16)
         pdu_length = sum((header_bits[8 + position] ^ mask[8 + position]) << position for position in range(8))
+        pdu_length = bounded_length(pdu_length, candidate.segment.config.channel)
         capture.length = min(max(settings.capture_length, 1), payload_words(pdu_length))
         capture.last_quarter = candidate.chosen_quarter + PHASES * 32 * capture.length
         return capture
