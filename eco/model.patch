--- a/model/mds_model.py
+++ b/model/mds_model.py
@@ -27,6 +27,7 @@
 UNMATCHED_ADDRESS = 0x090
 EVENTS_ADDRESS = 0x094
 STATUS_RESET_SEEN = 1 << 16
+COUNTER_NAMES = {DROPPED_ADDRESS: "dropped", UNMATCHED_ADDRESS: "unmatched", EVENTS_ADDRESS: "events"}
 
 
 def field(word, low, width):
@@ -332,12 +333,17 @@
         elif address == STATUS_ADDRESS:
             if value & STATUS_RESET_SEEN:
                 self.reset_seen = False
-        elif address == DROPPED_ADDRESS:
-            self.dropped = 0
-        elif address == UNMATCHED_ADDRESS:
-            self.unmatched = 0
-        elif address == EVENTS_ADDRESS:
-            self.events = 0
+        elif address in COUNTER_NAMES:
+            # release 1.2: a write subtracts its data [15:0], saturating at 0
+            name = COUNTER_NAMES[address]
+            setattr(self, name, max(0, getattr(self, name) - (value & COUNTER_MAX)))
+
+    def write_counter(self, address, value, counted):
+        """A counter write and a count in the same clk cycle: the count is added after the
+        subtraction, saturating at COUNTER_MAX."""
+        self.write_register(address, value)
+        if counted:
+            self.count(COUNTER_NAMES[address])
 
 
 def split_events(words):
