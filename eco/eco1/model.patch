--- a/model/stream_model.py
+++ b/model/stream_model.py
@@ -145,7 +145,8 @@
             return dict.fromkeys(OUTPUT_KEYS, 0)
         valid, sec, ctrl, last, data, offset = self.answers[-1]
         self.out_offset = offset
-        return {"alarm": int(self.flags != 0), "out_valid": valid, "out_sec": sec,
+        alarm = int((self.flags & ~self.alarm_mask) != 0)
+        return {"alarm": alarm, "out_valid": valid, "out_sec": sec,
                 "out_ctrl": ctrl, "out_last": last, "out_data": data}
 
     # state views for the vector generator
@@ -165,6 +166,7 @@
         self.kp = 0
         self.ki = 0
         self.flags = 0
+        self.alarm_mask = 0
 
     def _reset_stream(self):
         # ingress
@@ -295,6 +297,8 @@
                 self.ki = data
             elif address == 4:
                 clear = data & 0xF
+            elif address == 5:
+                self.alarm_mask = data & 0xF
         raised = sum(self.events[name] << bit for bit, name in enumerate(EVENTS))
         self.flags = (self.flags & ~clear) | raised
 
