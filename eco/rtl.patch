--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -163,32 +163,50 @@
   end
 
   // Event counters
-  // A write clears its counter even when a count arrives in the same cycle.
+  // A write subtracts its data [15:0], saturating at 0, and a count in the same cycle is added after
+  // the subtraction, saturating at 0xFFFF. Software that writes back the value it read loses no count.
   logic [15:0] dropped_count;
   logic [15:0] unmatched_count;
   logic [15:0] event_count;
 
+  function automatic logic [15:0] counter_next(input logic [15:0] value, input logic write,
+                                               input logic [15:0] amount, input logic count);
+    logic [15:0] taken;
+    logic [16:0] difference;
+    logic        saturated;
+    taken = write ? amount : 16'd0;
+    difference = {1'b0, value} - {1'b0, taken};
+    saturated = (&value) && taken == 16'd0;
+    if (difference[16]) begin
+      counter_next = {15'd0, count};
+    end else if (count && !saturated) begin
+      counter_next = difference[15:0] + 16'd1;
+    end else begin
+      counter_next = difference[15:0];
+    end
+  endfunction
+
   always_ff @(posedge clk) begin
-    if (reset || dropped_write) begin
+    if (reset) begin
       dropped_count <= '0;
-    end else if (count_dropped && dropped_count != 16'hFFFF) begin
-      dropped_count <= dropped_count + 16'd1;
+    end else begin
+      dropped_count <= counter_next(dropped_count, dropped_write, write_data[15:0], count_dropped);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (reset || unmatched_write) begin
+    if (reset) begin
       unmatched_count <= '0;
-    end else if (count_unmatched && unmatched_count != 16'hFFFF) begin
-      unmatched_count <= unmatched_count + 16'd1;
+    end else begin
+      unmatched_count <= counter_next(unmatched_count, unmatched_write, write_data[15:0], count_unmatched);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (reset || events_write) begin
+    if (reset) begin
       event_count <= '0;
-    end else if (count_event && event_count != 16'hFFFF) begin
-      event_count <= event_count + 16'd1;
+    end else begin
+      event_count <= counter_next(event_count, events_write, write_data[15:0], count_event);
     end
   end
 
