--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -19,6 +19,7 @@
   output logic [15:0] table_deposit,
   output logic [20:0] window,
   output logic [15:0] threshold,
+  output logic        threshold_floor,
   input  logic [11:0] buffer_states,
   input  logic        count_dropped,
   input  logic        count_unmatched,
@@ -151,6 +152,18 @@
     end
   end
 
+  // Floored threshold bit 0
+  // From release 2.2 the readout compares with the larger of the threshold and 1, so a residual of
+  // 0 never leaves. Bit 0 of that value is kept in a flop of its own, loaded with the floor of the
+  // write data, because the floor of the register's output was too slow for the readout at 1.2 GHz.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      threshold_floor <= 1'b1;
+    end else if (threshold_write) begin
+      threshold_floor <= write_data[0] | (write_data[15:1] == 15'd0);
+    end
+  end
+
   // Compute reset seen
   logic reset_seen;
 
--- a/rtl/mds.sv
+++ b/rtl/mds.sv
@@ -72,6 +72,7 @@
   logic [15:0] table_deposit;
   logic [20:0] window;
   logic [15:0] threshold;
+  logic        threshold_floor;
   logic [11:0] buffer_states;
   logic        count_dropped;
   logic        count_unmatched;
@@ -115,6 +116,7 @@
     .table_deposit  (table_deposit),
     .window         (window),
     .threshold      (threshold),
+    .threshold_floor(threshold_floor),
     .buffer_states  (buffer_states),
     .count_dropped  (count_dropped),
     .count_unmatched(count_unmatched),
@@ -359,7 +361,7 @@
     .row_read_enable  (row_read_enable),
     .row_address      (row_address),
     .read_data        (readout_data),
-    .threshold        (threshold),
+    .threshold        ({threshold[15:1], threshold_floor}),
     .candidate_valid  (candidate_valid),
     .candidate_ready  (candidate_ready),
     .candidate_data   (candidate_data),
