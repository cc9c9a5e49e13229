--- a/tb/mds_bench.sv
+++ b/tb/mds_bench.sv
@@ -34,6 +34,7 @@
   // run settings
   string test_name = "workload";
   string case_name = "";
+  string case_folder = "tests/cases";
   int    seed = 1;
   real   clk_period_ns = 1.0;
   int    hclk_period_ps = 2500;
@@ -154,9 +155,9 @@
     logic [71:0] third;
     logic [71:0] fourth;
 
-    file = $fopen({"tests/cases/", name, ".case"}, "r");
+    file = $fopen({case_folder, "/", name, ".case"}, "r");
     if (file == 0) begin
-      fail({"cannot open tests/cases/", name, ".case"});
+      fail({"cannot open ", case_folder, "/", name, ".case"});
       finish_run();
     end
 
@@ -1178,6 +1179,7 @@
         register_write(THRESHOLD_ADDRESS, mid_value[op]);
         repeat (3) @(negedge clk);
         hold_event = -1;
+        register_expect(THRESHOLD_ADDRESS, mid_value[op]);
       end
     end
   endtask
@@ -1625,6 +1627,7 @@
       wait_segment(segment_budget(segment, segment_repeat[segment]) * (100 + 2 * cluster_gap + 2 * muon_gap) / 100);
     join
     check_counters(segment);
+    $display("segment %0d done, %0d errors so far", segment, errors);
   endtask
 
   task automatic set_traffic(input int cluster_gap_value, input int muon_gap_value, input int ready_value);
@@ -1890,6 +1893,10 @@
     run_segment(0);
     set_traffic(10, 60, 90);
     run_segment(1);
+
+    // threshold writes between 0, 1 and 2 on residuals of 0 to 3
+    set_traffic(10, 10, 90);
+    run_segment(2);
   endtask
 
   task automatic test_saturate();
@@ -2111,6 +2118,15 @@
     set_traffic(10, 10, 90);
     run_segment(2);
 
+    // A compute reset alone after a threshold write of 2. The threshold then reads 0, and clusters of
+    // energy 0 must not leave.
+    set_traffic(0, 0, 100);
+    run_segment(3);
+    compute_reset(minimum_reset_ps, $urandom_range(1, hclk_period_ps - 1), 1'b0, 32'h0);
+    shadow[THRESHOLD_ADDRESS[7:2]] = 32'h0;
+    register_expect(THRESHOLD_ADDRESS, 32'h0);
+    run_segment(4);
+
     // the last run goes through undisturbed
     run_segment(0);
   endtask
@@ -2516,6 +2532,7 @@
     if ($value$plusargs("test=%s", test_name)) begin end
     if (test_name == "event_counter") watchdog_us = 20000;
     if ($value$plusargs("case=%s", case_name)) begin end
+    if ($value$plusargs("cases=%s", case_folder)) begin end
     if ($value$plusargs("seed=%d", value)) seed = value;
     if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
     if ($value$plusargs("hclk_ps=%d", value)) hclk_period_ps = value;
