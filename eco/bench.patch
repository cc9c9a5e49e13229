--- a/tb/mds_bench.sv
+++ b/tb/mds_bench.sv
@@ -272,6 +272,7 @@
   int cluster_limit = 0;
   int cluster_sent = 0;
   int cluster_gap = 0;
+  int cluster_stop = 1 << 30;
 
   always @(posedge clk) begin : cluster_source
     int next;
@@ -284,7 +285,8 @@
     end
     if (cluster_valid && !cluster_ready && !withdraw) begin
       // held until accepted
-    end else if (!withdraw && next < cluster_limit && cluster_count > 0 && $urandom_range(99) >= cluster_gap) begin
+    end else if (!withdraw && next < cluster_limit && next < cluster_stop && cluster_count > 0
+                 && (next + 1 == cluster_stop || $urandom_range(99) >= cluster_gap)) begin
       cluster_valid <= 1'b1;
       cluster_data <= case_clusters[cluster_first + next % cluster_count];
     end else begin
@@ -298,6 +300,7 @@
   int muon_limit = 0;
   int muon_sent = 0;
   int muon_gap = 0;
+  int muon_stop = 1 << 30;
 
   always @(posedge clk) begin : muon_source
     int next;
@@ -310,7 +313,8 @@
     end
     if (muon_valid && !muon_ready && !withdraw) begin
       // held until accepted
-    end else if (!withdraw && next < muon_limit && muon_count > 0 && $urandom_range(99) >= muon_gap) begin
+    end else if (!withdraw && next < muon_limit && next < muon_stop && muon_count > 0
+                 && (next + 1 == muon_stop || $urandom_range(99) >= muon_gap)) begin
       muon_valid <= 1'b1;
       muon_data <= case_muons[muon_first + next % muon_count];
     end else begin
@@ -435,18 +439,37 @@
     end
   endtask
 
+  // While last_hold is set, each event's last word is held until last_release lets it through, so
+  // that the events counter stands still between two reads.
+  bit last_hold = 1'b0;
+  int last_release = 0;
+
+  function automatic bit last_word_next();
+    int slot;
+    if (checked_events >= run_event_total || run_event_count == 0) return 1'b0;
+    slot = run_event_first + checked_events % run_event_count;
+    return event_choices[slot] == 1 && event_words + 1 >= alternative_length[event_alternative[slot]];
+  endfunction
+
   always @(posedge clk) begin : candidate_sink
     bit hold_now;
+    bit hold_last;
     if (candidate_valid && candidate_ready) begin
+      if (candidate_data[71] === 1'b1 && last_release > 0) begin
+        last_release--;
+      end
       check_candidate(candidate_data);
     end
     hold_now = hold_event >= 0 && checked_events == hold_event && event_words >= hold_words;
+    hold_last = last_hold && last_word_next();
     holding <= hold_now;
     if (ready_stall > 0) begin
       candidate_ready <= 1'b0;
       ready_stall <= ready_stall - 1;
     end else if (hold_now) begin
       candidate_ready <= 1'b0;
+    end else if (hold_last) begin
+      candidate_ready <= last_release > 0;
     end else begin
       candidate_ready <= $urandom_range(99) < ready_percent;
     end
@@ -996,6 +1019,21 @@
     end
   endtask
 
+  // Software that drains the counters beside the streams. Cycles in which it holds a counting word
+  // back do not count against a segment's stall limit.
+  localparam int DRAIN_ROUNDS = 8;
+  localparam int TIMED_PERCENT = 60;
+
+  bit          draining = 1'b0;
+  int          drained[3] = '{0, 0, 0};
+  int          held_cycles = 0;
+  bit          counts_holding = 1'b0;
+  int unsigned held_since = 0;
+
+  function automatic int held_so_far();
+    return held_cycles + (counts_holding ? int'(clk_cycle - held_since) : 0);
+  endfunction
+
   // Segments
 
   task automatic configure(input int segment);
@@ -1058,6 +1096,7 @@
     unmatched_adjust = 0;
     event_end_cycle.delete();
     outcome_limit.delete();
+    drained = '{0, 0, 0};
   endtask
 
   task automatic stop_streams();
@@ -1083,7 +1122,8 @@
   task automatic wait_segment(input int max_cycles);
     int waited;
     waited = 0;
-    while (!segment_done() && waited <= max_cycles) begin
+    held_cycles = 0;
+    while (!segment_done() && waited <= max_cycles + held_so_far()) begin
       @(negedge clk);
       waited++;
     end
@@ -1142,19 +1182,432 @@
     end
   endtask
 
+  // Counters
+
+  function automatic logic [11:0] counter_address(input int counter);
+    return counter == 0 ? DROPPED_ADDRESS : (counter == 1 ? UNMATCHED_ADDRESS : EVENTS_ADDRESS);
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    return counter == 0 ? "dropped" : (counter == 1 ? "unmatched" : "events");
+  endfunction
+
+  // A write takes its data [15:0] off the counter and stops at 0. Bits [31:16] are ignored, so they
+  // carry random values.
+  function automatic logic [15:0] counter_less(input logic [15:0] value, input logic [15:0] amount);
+    return value > amount ? value - amount : 16'h0;
+  endfunction
+
+  function automatic logic [31:0] counter_data(input logic [15:0] amount);
+    return {16'($urandom), amount};
+  endfunction
+
+  task automatic subtract_expect(input int counter, input logic [31:0] data, inout logic [15:0] value);
+    register_write(counter_address(counter), data);
+    value = counter_less(value, data[15:0]);
+    register_expect(counter_address(counter), {16'h0, value});
+  endtask
+
+  // Writes of 0, of part of the value, of a random word and of at least what is left, which leave
+  // each counter at 0
+  task automatic clear_counters();
+    logic [31:0] value;
+    logic [15:0] count;
+    logic [15:0] amount;
+    for (int counter = 0; counter < 3; counter++) begin
+      register_read(counter_address(counter), value);
+      count = value[15:0];
+      subtract_expect(counter, counter_data(16'h0), count);
+      if (count > 1) begin
+        subtract_expect(counter, counter_data(16'($urandom_range(1, count - 1))), count);
+      end
+      subtract_expect(counter, $urandom, count);
+      if (count != 0) begin
+        amount = $urandom_range(1) == 1 ? 16'hFFFF : 16'($urandom_range(count, 16'hFFFF));
+        subtract_expect(counter, counter_data(amount), count);
+      end
+    end
+  endtask
+
+  // The segment's totals less what software drained, then the counters cleared for the next segment
+  // unless the test keeps them
+  bit counters_kept = 1'b0;
+
   task automatic check_counters(input int segment);
+    logic [15:0] total[3];
+    logic [31:0] value;
     if (segment_counted[segment]) begin
       repeat (8) @(negedge clk);
-      register_expect(DROPPED_ADDRESS, {16'h0, segment_dropped[segment]});
-      register_expect(UNMATCHED_ADDRESS, {16'h0, 16'(segment_unmatched[segment] + unmatched_adjust)});
-      register_expect(EVENTS_ADDRESS, {16'h0, segment_events[segment]});
-    end
-    register_write(DROPPED_ADDRESS, $urandom);
-    register_write(UNMATCHED_ADDRESS, $urandom);
-    register_write(EVENTS_ADDRESS, $urandom);
-    register_expect(DROPPED_ADDRESS, 32'h0);
-    register_expect(UNMATCHED_ADDRESS, 32'h0);
-    register_expect(EVENTS_ADDRESS, 32'h0);
+      total = '{segment_dropped[segment], 16'(segment_unmatched[segment] + unmatched_adjust),
+                segment_events[segment]};
+      for (int counter = 0; counter < 3; counter++) begin
+        register_read(counter_address(counter), value);
+        if (value !== {16'h0, 16'(total[counter] - drained[counter])}) begin
+          fail($sformatf("%s counter: expected %h (%0d counted less %0d written back) got %h", counter_name(counter),
+                         16'(total[counter] - drained[counter]), total[counter], drained[counter], value));
+        end
+      end
+    end
+    if (!counters_kept) begin
+      clear_counters();
+    end
+  endtask
+
+  // Which words of a segment count, from the binning and matching rules. The sums must equal the
+  // model's totals, or the words are not used to time counter writes.
+  bit          cluster_drops[$];
+  bit          muon_misses[$];
+  bit          counts_predicted = 1'b0;
+  int          bin_fill[128];
+  logic [9:0]  bin_eta[128][2];
+  logic [9:0]  bin_phi[128][2];
+
+  function automatic int clamp(input int value, input int low, input int high);
+    return value < low ? low : (value > high ? high : value);
+  endfunction
+
+  function automatic bit muon_matches(input logic [63:0] word);
+    longint product;
+    longint shift;
+    int     eta;
+    int     phi_depth;
+    int     eta_base;
+    int     phi_base;
+    longint window;
+    eta = int'(word[25:16]);
+    product = longint'($signed(word[15:0])) * longint'(shadow[word[25:21]][15:0]);
+    shift = product >>> 12;
+    if ((product & 'hFFF) > 'h800 || ((product & 'hFFF) == 'h800 && shift[0])) begin
+      shift++;
+    end
+    phi_depth = clamp(int'(word[35:26]) + clamp(int'(shift), -1024, 1023), 0, 1023);
+    eta_base = clamp(eta / 64 - 1 + (eta / 32) % 2, 0, 14);
+    phi_base = clamp(phi_depth / 128 - 1 + (phi_depth / 64) % 2, 0, 6);
+    window = longint'(shadow[WINDOW_ADDRESS[7:2]]);
+    for (int i = 0; i < 2; i++) begin
+      for (int j = 0; j < 2; j++) begin
+        int bin;
+        bin = 8 * (eta_base + i) + phi_base + j;
+        for (int slot = 0; slot < bin_fill[bin]; slot++) begin
+          longint d_eta;
+          longint d_phi;
+          d_eta = longint'(bin_eta[bin][slot]) - eta;
+          d_phi = longint'(bin_phi[bin][slot]) - phi_depth;
+          if (d_eta * d_eta + d_phi * d_phi <= window) return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic predict_counts(input int segment);
+    int cluster_index;
+    int muon_index;
+    int drops;
+    int misses;
+    cluster_drops.delete();
+    muon_misses.delete();
+    counts_predicted = 1'b0;
+    if (!segment_counted[segment] || segment_repeat[segment] != 1 || segment_mid_count[segment] != 0) return;
+
+    cluster_index = 0;
+    muon_index = 0;
+    drops = 0;
+    misses = 0;
+    while (cluster_index < segment_cluster_count[segment] || muon_index < segment_muon_count[segment]) begin
+      bit last;
+      foreach (bin_fill[bin]) bin_fill[bin] = 0;
+
+      // the event's clusters, two to a bin
+      last = 1'b0;
+      while (!last && cluster_index < segment_cluster_count[segment]) begin
+        logic [63:0] word;
+        int          bin;
+        word = case_clusters[segment_cluster_first[segment] + cluster_index];
+        last = word[63];
+        bin = int'({word[25:22], word[35:33]});
+        cluster_drops.push_back(!word[62] && bin_fill[bin] == 2);
+        if (!word[62] && bin_fill[bin] == 2) begin
+          drops++;
+        end else if (!word[62]) begin
+          bin_eta[bin][bin_fill[bin]] = word[25:16];
+          bin_phi[bin][bin_fill[bin]] = word[35:26];
+          bin_fill[bin]++;
+        end
+        cluster_index++;
+      end
+
+      // and its muons
+      last = 1'b0;
+      while (!last && muon_index < segment_muon_count[segment]) begin
+        logic [63:0] word;
+        bit          miss;
+        word = case_muons[segment_muon_first[segment] + muon_index];
+        last = word[63];
+        miss = !word[62] && !muon_matches(word);
+        muon_misses.push_back(miss);
+        misses += int'(miss);
+        muon_index++;
+      end
+    end
+
+    if (drops != int'(segment_dropped[segment]) || misses != int'(segment_unmatched[segment])) begin
+      fail($sformatf("segment %0d: its words give %0d dropped clusters and %0d unmatched muons, the model %0d and %0d",
+                     segment, drops, misses, segment_dropped[segment], segment_unmatched[segment]));
+      return;
+    end
+    counts_predicted = 1'b1;
+  endtask
+
+  // Plain pairs while the streams run: read a counter, wait, write back what was read.
+  int writeback_pairs[3] = '{0, 0, 0};
+
+  task automatic writeback_pair(input int counter);
+    logic [31:0] value;
+    register_read(counter_address(counter), value);
+    repeat ($urandom_range(0, 60)) @(negedge clk);
+    register_write(counter_address(counter), counter_data(value[15:0]));
+    drained[counter] += int'(value[15:0]);
+    writeback_pairs[counter]++;
+  endtask
+
+  // Timed writes let exactly one counting word through (an event's last candidate word, a dropped
+  // cluster or an unmatched muon) at a chosen distance from the write's issue, with the counter
+  // standing still before and after. The read that follows is then exact, except that a write of more
+  // than the counter holds leaves 0 if the count came ahead of the write's access and 1 otherwise.
+  // Those two outcomes steer the distance to where count and access share a clk cycle.
+  int timed_writes[3] = '{0, 0, 0};
+  int timed_over[3] = '{0, 0, 0};
+  localparam int UNSEEN = 1 << 20;
+
+  int latest_early[3][2] = '{'{-UNSEEN, -UNSEEN}, '{-UNSEEN, -UNSEEN}, '{-UNSEEN, -UNSEEN}};
+  int earliest_late[3][2] = '{'{UNSEEN, UNSEEN}, '{UNSEEN, UNSEEN}, '{UNSEEN, UNSEEN}};
+
+  // the first distance not yet seen early, found by halving the range between early and late
+  function automatic int meet_distance(input int counter, input int phase);
+    int early;
+    int late;
+    early = latest_early[counter][phase];
+    late = earliest_late[counter][phase];
+    if (early == -UNSEEN && late == UNSEEN) return 0;
+    if (early == -UNSEEN) return late - 4;
+    if (late == UNSEEN) return early + 4;
+    return late - early == 1 ? late : early + (late - early) / 2;
+  endfunction
+
+  task automatic hold_counts(input int counter, input int index);
+    counts_holding = 1'b1;
+    held_since = clk_cycle;
+    if (counter == 0) cluster_stop = index;
+    else if (counter == 1) muon_stop = index;
+    else last_hold = 1'b1;
+  endtask
+
+  task automatic free_counts();
+    held_cycles = held_so_far();
+    counts_holding = 1'b0;
+    cluster_stop = 1 << 30;
+    muon_stop = 1 << 30;
+    last_hold = 1'b0;
+    last_release = 0;
+  endtask
+
+  function automatic int next_counting(input int counter);
+    if (counter == 0) begin
+      for (int i = cluster_sent + 2; i < cluster_drops.size() && i < cluster_limit; i++) begin
+        if (cluster_drops[i]) return i;
+      end
+    end else if (counter == 1) begin
+      for (int i = muon_sent + 2; i < muon_misses.size() && i < muon_limit; i++) begin
+        if (muon_misses[i]) return i;
+      end
+    end else if (checked_events < run_event_total) begin
+      return checked_events;
+    end
+    return -1;
+  endfunction
+
+  // the counting word stands offered, or ready to be, with nothing counted behind it
+  function automatic bit counts_held(input int counter, input int index);
+    if (counter == 0) return cluster_sent == index && !cluster_valid && cluster_ready === 1'b1;
+    if (counter == 1) return muon_sent == index && !muon_valid && muon_ready === 1'b1;
+    return candidate_valid === 1'b1 && candidate_data[71] === 1'b1 && candidate_ready === 1'b0;
+  endfunction
+
+  function automatic bit count_taken(input int counter, input int index);
+    if (counter == 0) return cluster_sent > index;
+    if (counter == 1) return muon_sent > index;
+    return last_release == 0;
+  endfunction
+
+  task automatic let_count(input int counter, input int index);
+    if (counter == 0) cluster_stop = index + 1;
+    else if (counter == 1) muon_stop = index + 1;
+    else last_release = 1;
+  endtask
+
+  task automatic timed_write(input int counter);
+    int          index;
+    int          distance;
+    int          phase;
+    realtime     issue_ns;
+    int          waited;
+    logic [31:0] value;
+    logic [31:0] after;
+    logic [15:0] amount;
+    logic [15:0] early;
+    logic [15:0] late;
+    logic [15:0] tag;
+    response_t   response;
+
+    index = next_counting(counter);
+    if (index < 0) return;
+    pause_background();
+    hold_counts(counter, index);
+    waited = 0;
+    while (!counts_held(counter, index) && waited < 20000 && !segment_done()) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!counts_held(counter, index)) begin
+      free_counts();
+      background_pause = 1'b0;
+      return;
+    end
+
+    // counts already on their way land first
+    repeat (40) @(negedge clk);
+    register_read(counter_address(counter), value);
+    // more than it holds, all of it, none, or part
+    case ($urandom_range(7))
+      0, 1, 2, 3: amount = $urandom_range(1) == 1 ? 16'hFFFF : 16'($urandom_range(value[15:0] + 1, 16'hFFFF));
+      4, 5:       amount = value[15:0];
+      6:          amount = 16'h0;
+      default:    amount = value[15:0] > 1 ? 16'($urandom_range(1, value[15:0] - 1)) : value[15:0];
+    endcase
+
+    // The request crosses to clk in one of two phases of hclk against clk, each with its own distance.
+    // A write issued after its count keeps to an hclk edge of the same phase, two hclk cycles apart.
+    // Writes of no more than the counter holds also go one cycle early, because a design that drops
+    // the count in the write's cycle reads as early at the true distance and moves the search one on.
+    @(negedge hclk);
+    phase = int'($realtime / clk_period_ns - $floor($realtime / clk_period_ns) >= 0.5);
+    distance = meet_distance(counter, phase) - int'(amount <= value[15:0] && $urandom_range(1) == 1);
+    if (distance >= 0) begin
+      ahb_issue(transfer(counter_address(counter), 1'b1, counter_data(amount)), tag);
+      repeat (distance) @(negedge clk);
+      let_count(counter, index);
+    end else begin
+      issue_ns = $realtime + 2.0 * hclk_ns() * $ceil((1 - distance) * clk_period_ns / (2.0 * hclk_ns()));
+      wait_until(($floor(issue_ns / clk_period_ns) + 1 + distance) * clk_period_ns);
+      let_count(counter, index);
+      wait_until(issue_ns);
+      ahb_issue(transfer(counter_address(counter), 1'b1, counter_data(amount)), tag);
+    end
+    ahb_collect(tag, response);
+    if (response.error || response.abandoned) begin
+      fail($sformatf("timed write of %h to the %s counter ended with %s", amount, counter_name(counter),
+                     response.error ? "ERROR" : "a reset"));
+    end
+    waited = 0;
+    while (!count_taken(counter, index) && waited < 20000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!count_taken(counter, index)) begin
+      fail($sformatf("the %s counter's counting word was not taken after a timed write", counter_name(counter)));
+    end
+    repeat (40) @(negedge clk);
+    register_read(counter_address(counter), after);
+    free_counts();
+    background_pause = 1'b0;
+
+    // one count, ahead of the write's access or not
+    early = counter_less(value[15:0] + 16'h1, amount);
+    late = counter_less(value[15:0], amount) + 16'h1;
+    if (after !== {16'h0, early} && after !== {16'h0, late}) begin
+      fail($sformatf({"%s counter at %h, a write of %h and one count %0d clk cycles from its issue: ",
+                      "read %h, expected %h or %h"}, counter_name(counter), value[15:0], amount, distance, after,
+                     early, late));
+    end
+    drained[counter] += int'(value[15:0]) + 1 - int'(after[15:0]);
+    timed_writes[counter]++;
+
+    // An outcome that contradicts the range starts it again from this distance.
+    if (amount > value[15:0]) begin
+      timed_over[counter]++;
+      if (after[15:0] == 16'h0) begin
+        latest_early[counter][phase] = distance;
+        if (earliest_late[counter][phase] <= distance) earliest_late[counter][phase] = UNSEEN;
+      end else begin
+        earliest_late[counter][phase] = distance;
+        if (latest_early[counter][phase] >= distance) latest_early[counter][phase] = -UNSEEN;
+      end
+    end
+  endtask
+
+  task automatic drain_counters(input int segment);
+    predict_counts(segment);
+    while (!segment_done()) begin
+      int counter;
+      // each write goes to the counter that has had fewest of its kind, timed ones among the counters
+      // with a counting word to come
+      counter = -1;
+      if (counts_predicted && $urandom_range(99) < TIMED_PERCENT) begin
+        for (int candidate = 0; candidate < 3; candidate++) begin
+          if (next_counting(candidate) >= 0 && (counter < 0 || timed_writes[candidate] < timed_writes[counter])) begin
+            counter = candidate;
+          end
+        end
+      end
+      if (counter >= 0) begin
+        timed_write(counter);
+      end else begin
+        counter = $urandom_range(2);
+        for (int candidate = 0; candidate < 3; candidate++) begin
+          if (writeback_pairs[candidate] < writeback_pairs[counter]) counter = candidate;
+        end
+        writeback_pair(counter);
+      end
+    end
+  endtask
+
+  // Writes while the dropped-cluster and unmatched-muon counters stand at 0xFFFF and counts keep
+  // coming: a write of 0 leaves them there, and a small subtraction is filled again by later counts.
+  localparam int SATURATED_PASSES = 48;
+
+  int saturated_writes_done = 0;
+
+  task automatic saturated_writes();
+    logic [31:0] value;
+    while (cluster_sent < cluster_limit * 3 / 4) begin
+      int          counter;
+      int          waited;
+      logic [15:0] amount;
+      counter = $urandom_range(1);
+      waited = 0;
+      do begin
+        repeat (20) @(negedge clk);
+        register_read(counter_address(counter), value);
+        waited++;
+      end while (value !== 32'hFFFF && waited < 200);
+      register_write(counter_address(counter), counter_data(16'h0));
+      register_expect(counter_address(counter), 32'hFFFF);
+      amount = 16'($urandom_range(1, 200));
+      register_write(counter_address(counter), counter_data(amount));
+      register_read(counter_address(counter), value);
+      if (value[31:16] !== 16'h0 || value[15:0] < 16'hFFFF - amount) begin
+        fail($sformatf("%s counter at 0xFFFF under counts reads %h after a write of %h", counter_name(counter),
+                       value, amount));
+      end
+      saturated_writes_done++;
+    end
+  endtask
+
+  task automatic counter_traffic(input int segment);
+    if (draining) begin
+      drain_counters(segment);
+    end
   endtask
 
   function automatic int segment_budget(input int segment, input int passes);
@@ -1168,6 +1621,7 @@
     fork
       search_switches(segment);
       threshold_switches(segment);
+      counter_traffic(segment);
       wait_segment(segment_budget(segment, segment_repeat[segment]) * (100 + 2 * cluster_gap + 2 * muon_gap) / 100);
     join
     check_counters(segment);
@@ -1442,7 +1896,25 @@
     load_case("saturate");
     power_up();
     set_traffic(0, 0, 100);
+    counters_kept = 1'b1;
     run_segment(0);
+    counters_kept = 1'b0;
+
+    // more events on the saturated counters, with writes of 0 and small subtractions among the counts
+    start_segment(0, SATURATED_PASSES);
+    fork
+      saturated_writes();
+      wait_segment(segment_budget(0, SATURATED_PASSES));
+    join
+    repeat (8) @(negedge clk);
+    register_expect(DROPPED_ADDRESS, 32'h0000_FFFF);
+    register_expect(UNMATCHED_ADDRESS, 32'h0000_FFFF);
+    register_expect(EVENTS_ADDRESS, {16'h0, 16'(segment_events[0] + SATURATED_PASSES)});
+    $display("saturated counters: %0d writes of 0, each followed by a small subtraction", saturated_writes_done);
+    if (saturated_writes_done < 20) begin
+      fail($sformatf("only %0d writes while the counters were saturated", saturated_writes_done));
+    end
+    clear_counters();
   endtask
 
   // The events counter saturates at 0xFFFF, which takes more events than the sign-off runs can send.
@@ -1454,14 +1926,17 @@
   endtask
 
   task automatic test_event_counter();
+    logic [15:0] count;
     load_case("event_counter");
     power_up();
     set_traffic(0, 0, 100);
     send_minimal_events(65534, 16'hFFFE);
     send_minimal_events(1, 16'hFFFF);
     send_minimal_events(700, 16'hFFFF);
-    register_write(EVENTS_ADDRESS, $urandom);
-    register_expect(EVENTS_ADDRESS, 32'h0);
+    count = 16'hFFFF;
+    subtract_expect(2, counter_data(16'h0), count);
+    subtract_expect(2, counter_data(16'($urandom_range(1, 16'hFFFE))), count);
+    subtract_expect(2, counter_data(16'hFFFF), count);
     send_minimal_events(3, 16'h0003);
   endtask
 
@@ -1477,12 +1952,34 @@
           withdraw_percent = $urandom_range(0, 40);
           run_segment(segment);
         end
+
+        // again, with software draining the counters
+        draining = 1'b1;
+        for (int round = 0; round < DRAIN_ROUNDS; round++) begin
+          for (int segment = 0; segment < segment_count(); segment++) begin
+            set_traffic($urandom_range(0, 50), $urandom_range(0, 50), $urandom_range(40, 100));
+            withdraw_percent = $urandom_range(0, 40);
+            run_segment(segment);
+          end
+        end
+        draining = 1'b0;
         background_run = 1'b0;
       end
     join
+
+    for (int counter = 0; counter < 3; counter++) begin
+      $display("%s counter: %0d write-back pairs, %0d timed writes (%0d of more than it held), meeting at %0d and %0d",
+               counter_name(counter), writeback_pairs[counter], timed_writes[counter], timed_over[counter],
+               meet_distance(counter, 0), meet_distance(counter, 1));
+      if (writeback_pairs[counter] < 24 || timed_writes[counter] < 24) begin
+        fail($sformatf("the %s counter got %0d write-back pairs and %0d timed writes, fewer than 24 each",
+                       counter_name(counter), writeback_pairs[counter], timed_writes[counter]));
+      end
+    end
   endtask
 
   task automatic test_compute_reset();
+    logic [31:0] value;
     load_case("reset");
     power_up();
     check_reset_seen();
@@ -1546,6 +2043,64 @@
       check_reset_seen();
     end
 
+    // A counter write cut by a compute reset, with counts in the counters, and another counter write
+    // at one of the first six hclk edges after the reset. The reset falls in the middle of each clk
+    // cycle from three before the address phase ends to ten after, so that one of them lands in the
+    // cycle of the write's access. The reset clears the counters whatever is written, and a later
+    // write subtracts from 0.
+    for (int counter = 0; counter < 3; counter++) begin
+      for (int step = -3; step <= 10; step++) begin
+        logic [15:0] tag;
+        response_t   response;
+        realtime     edge_ns;
+        realtime     fall_ns;
+        realtime     release_ns;
+        int          edge_index;
+        int          delta_ps;
+        configure(0);
+        set_traffic(0, 0, 100);
+        start_segment(0, 1);
+        repeat ($urandom_range(800, 1400)) @(negedge clk);
+        edge_ns = hclk_edge_after($realtime + 5 * hclk_ns());
+        fall_ns = ($floor(edge_ns / clk_period_ns) + 1 + step) * clk_period_ns;
+        fork
+          issue_for_edge(edge_ns, transfer(counter_address(counter), 1'b1, counter_data(16'($urandom_range(2)))),
+                         tag);
+          begin
+            wait_until(fall_ns);
+            rst_n = 1'b0;
+          end
+        join
+        ahb_collect(tag, response);
+        stop_streams();
+
+        edge_index = (step + 3) % 6 + 1;
+        delta_ps = $urandom_range(1, hclk_period_ps - 1);
+        release_ns = hclk_edge_after(fall_ns + minimum_reset_ps / 1000.0 + delta_ps / 1000.0) - delta_ps / 1000.0;
+        fork
+          begin
+            wait_until(release_ns);
+            rst_n = 1'b1;
+          end
+          issue_for_edge(release_ns + delta_ps / 1000.0 + (edge_index - 1) * hclk_ns(),
+                         transfer(counter_address((counter + 1) % 3), 1'b1, $urandom), tag);
+        join
+        ahb_collect(tag, response);
+        if (edge_index >= 5 && response.error) begin
+          fail($sformatf("counter write at hclk edge %0d after rst_n rose answered ERROR", edge_index));
+        end
+        wait_compute_visible();
+        for (int other = 0; other < 3; other++) begin
+          register_read(counter_address(other), value);
+          if (value !== 32'h0) begin
+            fail($sformatf("%s counter reads %h after a compute reset %0d clk cycles from a write's address phase",
+                           counter_name(other), value, step));
+          end
+        end
+        check_reset_seen();
+      end
+    end
+
     // reset while a buffer is half filled, then a full event in it
     configure(1);
     set_traffic(0, 0, 100);
--- a/tb/mds_checks.sv
+++ b/tb/mds_checks.sv
@@ -1,5 +1,5 @@
-// Checks bound into the macros and the clock gates, for the project's own runs (sign-off's bench stays
-// at the ports)
+// Checks bound into the macros, the clock gates and the counters, for the project's own runs (sign-off's
+// bench stays at the ports)
 
 // Port levels that the bench tops copy here, so that the bound checks can see them
 package bench_pins;
@@ -47,5 +47,106 @@
 
 endmodule
 
+// A write to a counter takes its data [15:0] off, stopping at 0, and a count in the write's own
+// cycle is added after that, stopping at 0xFFFF. The synchronized compute reset clears the counters
+// in every cycle. The random runs drain the counters under traffic, so there each counter must meet
+// a write and a count in one cycle MINIMUM_MEETINGS times, MINIMUM_OVER of them with more data than
+// it holds, or the run fails at its end.
+module counter_write_check #(
+  parameter int MINIMUM_MEETINGS = 8,
+  parameter int MINIMUM_OVER = 2
+) (
+  input logic        clk,
+  input logic        reset,
+  input logic        dropped_write,
+  input logic        unmatched_write,
+  input logic        events_write,
+  input logic [31:0] write_data,
+  input logic        count_dropped,
+  input logic        count_unmatched,
+  input logic        count_event,
+  input logic [15:0] dropped_count,
+  input logic [15:0] unmatched_count,
+  input logic [15:0] event_count
+);
+
+  string       test_name = "";
+  bit          armed[3] = '{0, 0, 0};
+  logic [15:0] expected[3];
+  logic [15:0] previous[3];
+  logic        written[3];
+  logic        counted[3];
+  logic        was_reset;
+  logic [15:0] data;
+  int          meetings[3] = '{0, 0, 0};
+  int          over[3] = '{0, 0, 0};
+  int          cut[3] = '{0, 0, 0};
+
+  initial begin
+    if ($value$plusargs("test=%s", test_name)) begin end
+  end
+
+  function automatic string counter_name(input int counter);
+    return counter == 0 ? "dropped" : (counter == 1 ? "unmatched" : "events");
+  endfunction
+
+  function automatic logic [15:0] counter_rule(input logic [15:0] value, input logic write, input logic [15:0] amount,
+                                               input logic count);
+    logic [16:0] sum;
+    sum = 17'(write && value > amount ? value - amount : (write ? 16'h0 : value)) + 17'(count);
+    return sum > 17'h0FFFF ? 16'hFFFF : sum[15:0];
+  endfunction
+
+  always @(posedge clk) begin
+    logic [15:0] value[3];
+    logic        write[3];
+    logic        count[3];
+    value = '{dropped_count, unmatched_count, event_count};
+    write = '{dropped_write, unmatched_write, events_write};
+    count = '{count_dropped, count_unmatched, count_event};
+    for (int counter = 0; counter < 3; counter++) begin
+      if (armed[counter] && value[counter] !== expected[counter]) begin
+        $error("BENCH FAIL %m: %s counter %h after %h with reset %b, write %b of %h and count %b, expected %h",
+               counter_name(counter), value[counter], previous[counter], was_reset, written[counter], data,
+               counted[counter], expected[counter]);
+      end
+      previous[counter] = value[counter];
+      written[counter] = write[counter];
+      counted[counter] = count[counter];
+      if (reset === 1'b1) begin
+        expected[counter] = 16'h0;
+        armed[counter] = 1'b1;
+        if (write[counter] === 1'b1) cut[counter]++;
+      end else if (reset !== 1'b0 || $isunknown({value[counter], write[counter], count[counter]})
+                   || (write[counter] && $isunknown(write_data[15:0]))) begin
+        armed[counter] = 1'b0;
+      end else begin
+        expected[counter] = counter_rule(value[counter], write[counter], write_data[15:0], count[counter]);
+        armed[counter] = 1'b1;
+        if (write[counter] && count[counter]) begin
+          meetings[counter]++;
+          if (write_data[15:0] > value[counter]) over[counter]++;
+        end
+      end
+    end
+    was_reset = reset;
+    data = write_data[15:0];
+  end
+
+  final begin
+    for (int counter = 0; counter < 3; counter++) begin
+      $display("%m: %s counter met a count in a write's cycle %0d times (%0d with more data), the reset %0d",
+               counter_name(counter), meetings[counter], over[counter], cut[counter]);
+      if (test_name == "random" && (meetings[counter] < MINIMUM_MEETINGS || over[counter] < MINIMUM_OVER)) begin
+        $error("BENCH FAIL %m: %s counter met a count in a write's cycle %0d times (%0d with more data), not %0d (%0d)",
+               counter_name(counter), meetings[counter], over[counter], MINIMUM_MEETINGS, MINIMUM_OVER);
+      end
+    end
+  end
+
+endmodule
+
 bind fakeregfile_128x64 macro_access_check macro_access (.rclk, .ren_in, .wclk, .wen_in);
 bind ICGx1_ASAP7_75t_R clock_gate_check gate_check (.CLK, .SE);
+bind config_regs counter_write_check counter_check (.clk, .reset, .dropped_write, .unmatched_write, .events_write,
+  .write_data, .count_dropped, .count_unmatched, .count_event, .dropped_count, .unmatched_count, .event_count);
