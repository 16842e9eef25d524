--- a/model/stream_model.py
+++ b/model/stream_model.py
@@ -13,7 +13,7 @@
 INPUT_KEYS = ("rst_n", "in_valid", "in_sop", "in_eop", "in_data",
               "cfg_valid", "cfg_addr", "cfg_data", "out_req")
 OUTPUT_KEYS = ("alarm", "out_valid", "out_sec", "out_ctrl", "out_last", "out_data")
-EVENTS = ("overflow", "underflow", "credit_drop", "secondary_drop")
+EVENTS = ("overflow", "underflow", "credit_drop", "secondary_drop", "truncate")
 
 # answer: valid, sec, ctrl, last, data, byte-log position of a video word
 STUFFING = (0, 0, 0, 0, 0, None)
@@ -166,6 +166,7 @@
 
     def _reset_stream(self):
         # ingress
+        self.in_packet = False
         self.stages = [None, None, None]
         self.packet_open = False
         self.packet_kind = None
@@ -238,6 +239,15 @@
         self._check_underflow_entry(w_east)
         answer, read, underflow = self._egress(carry, w_east)
 
+        # truncated packet, seen in the input register
+        # The input register keeps its own packet state, because the one of
+        # stage 4 is three cycles late for the flag.
+        valid, sop, eop = self.in_reg[:3]
+        if valid and sop and self.in_packet and not srst:
+            self.events["truncate"] = 1
+        if valid and (sop or self.in_packet):
+            self.in_packet = not eop
+
         # ingress stage 4
         word = self.stages[-1]
         if word is not None and word[0]:
@@ -287,9 +297,9 @@
             elif address == 3:
                 self.ki = data
             elif address == 4:
-                clear = data & 0xF
+                clear = data & 0x1F
             elif address == 5:
-                self.alarm_mask = data & 0xF
+                self.alarm_mask = data & 0x1F
         raised = sum(self.events[name] << bit for bit, name in enumerate(EVENTS))
         self.flags = (self.flags & ~clear) | raised
 
