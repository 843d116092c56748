--- a/model/time_base.py
+++ b/model/time_base.py
@@ -27,6 +27,8 @@
         self.sync_error = False
         self.sync_port = None       # frame number sampled with frame_sync, or None
         self.dropped_ticks = 0
+        self.capture_frame = 0      # CAPTURE_FRAME
+        self.capture_position = 0   # CAPTURE_POSITION
         if free_run:
             self.align(0)
 
@@ -38,6 +40,12 @@
         self.dropped_ticks += self.tick
         self.tick = not self.tick
 
+    def read_time_count(self):
+        """A TIME_COUNT read sampled in this cycle: the count it returns, with the capture registers loaded."""
+        self.capture_frame = self.frame_number
+        self.capture_position = self.position
+        return self.time_count
+
     def step(self, frame_sync, frame_number=0):
         """Sample the frame_sync port in this cycle and advance to the next cycle."""
         sync = self.sync_port
