--- a/tb/pbl_tb.sv
+++ b/tb/pbl_tb.sv
@@ -359,6 +359,8 @@
   int samples_seen[STREAMS] = '{default: 0};
   int weighted_seen[STREAMS] = '{default: 0};
   int erased_seen[STREAMS] = '{default: 0};
+  int erased_windows[STREAMS] = '{default: 0};   // spectrum packets of windows with every weight 0
+  int mostly_erased[STREAMS] = '{default: 0};    // more than half but not all weights 0
 
   function automatic void clear_expectations();
     for (int k = 0; k < STREAMS; k++) begin
@@ -460,6 +462,7 @@
     for (int start = 0; start <= count && !found; start++) begin
       automatic int sample_i[] = new[count];
       automatic int sample_q[] = new[count];
+      automatic int hang_at[];
       automatic BlankerResult blanker;
       automatic bit same = 1;
       for (int n = 0; n < count; n++) begin
@@ -467,7 +470,8 @@
         sample_i[n] = window.burst.sample_i[m];
         sample_q[n] = window.burst.sample_q[m];
       end
-      blanker = Model::blank_window(sample_i, sample_q, count, window.thr_on, window.thr_off, window.bypass);
+      window.hang_samples(count, hang_at);
+      blanker = Model::blank_window(sample_i, sample_q, count, window.thr_on, window.thr_off, window.bypass, hang_at);
       for (int n = 0; n < count && same; n++)
         if (blank_packet[stream][n] != blanked_beat(sample_i[n], sample_q[n], blanker.weight[n])) same = 0;
       found = same;
@@ -476,6 +480,48 @@
       fail($sformatf("stream %0d: %0d blanked beats match no burst with one gap of %0d words", stream, count, gap));
   endfunction
 
+  // HANG WRITES
+  // Each write's first sample is tried at every candidate, and the first placement whose beats match the beats
+  // taken so far stays. Beat n depends on the pulse state up to n+7 alone, so each write is judged on the beats
+  // before the next write's earliest sample, and the later writes are placed only behind a match. Fillers hold no
+  // sample and are skipped.
+  function automatic bit hang_beats_match(int stream, RxWindow window, int beats);
+    window.analyze();
+    for (int n = 0; n < beats && n < blank_packet[stream].size() && n < window.length; n++)
+      if (!blank_packet[stream][n][29] && blank_packet[stream][n] != window.beat(n)) return 0;
+    return 1;
+  endfunction
+
+  function automatic bit place_hang_writes(int stream, RxWindow window, int index = 0);
+    automatic int last = window.hang_writes.size() - 1;
+    automatic int beats = (index < last) ? window.hang_writes[index + 1].low - 7 : window.length;
+    for (int first = window.hang_writes[index].low; first <= window.hang_writes[index].high; first++) begin
+      if (index > 0 && first < window.hang_writes[index - 1].first) continue;
+      window.hang_writes[index].first = first;
+      for (int w = index + 1; w <= last; w++)
+        window.hang_writes[w].first = (window.hang_writes[w].low > first) ? window.hang_writes[w].low : first;
+      if (hang_beats_match(stream, window, beats) && (index == last || place_hang_writes(stream, window, index + 1)))
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic void resolve_hang(int stream, RxWindow window, bit final_check);
+    if (window.hang_writes.size() == 0) return;
+    if (place_hang_writes(stream, window)) begin
+      if (final_check)
+        foreach (window.hang_writes[w])
+          $display("stream %0d: hang %0d written, taken from sample %0d (candidates %0d..%0d)", stream,
+                   window.hang_writes[w].value, window.hang_writes[w].first, window.hang_writes[w].low,
+                   window.hang_writes[w].high);
+      return;
+    end
+    foreach (window.hang_writes[w]) window.hang_writes[w].first = window.hang_writes[w].low;
+    window.analyze();
+    if (final_check)
+      fail($sformatf("stream %0d: the blanked beats match no sample at which the hang writes could act", stream));
+  endfunction
+
   // Samples lost behind 255 owed fillers leave no placeholder, so the beats after the fillers belong to samples
   // as many places later as were lost.
   function automatic void check_lossy(int stream, RxWindow window);
@@ -545,7 +591,8 @@
       return;
     end
     if (count > window.length) count = window.length;
-    window.analyze();
+    if (window.hang_writes.size() > 0) resolve_hang(stream, window, !partial);
+    else window.analyze();
     for (int n = 0; n < count; n++) begin
       automatic bit [31:0] got = blank_packet[stream][n];
       automatic bit [31:0] expected = window.beat(n);
@@ -592,7 +639,10 @@
   function automatic SymbolResult model_symbol(Position position);
     automatic frame_t raw_i, raw_q, weight;
     automatic RxWindow window = position.window;
-    if (window.blanker == null || window.blanker.weight.size() != window.length) window.analyze();
+    if (window.hang_writes.size() > 0 && !window.closed && blank_expect[position.stream].size() > 0 &&
+        blank_expect[position.stream][0] == window)
+      resolve_hang(position.stream, window, 0);
+    else if (window.blanker == null || window.blanker.weight.size() != window.length) window.analyze();
     for (int n = 0; n < POINTS; n++) begin
       raw_i[n] = window.raw_i(position.p + n);
       raw_q[n] = window.raw_q(position.p + n);
@@ -632,6 +682,9 @@
       end
       spec_symbol[stream] = model_symbol(position);
       spec_current[stream] = position;
+      position.erased = position.window.erasures(position.p);
+      if (position.erased == POINTS) erased_windows[stream]++;
+      else if (position.erased > POINTS / 2) mostly_erased[stream]++;
       spec_bin[stream] = 0;
       if (position.outcome == EITHER) deferred.push_back(position);
     end
@@ -645,6 +698,9 @@
       $display("stream %0d tag %0d p %0d: overrun after the lane soft reset", stream, position.tag, position.p);
     end
     if (position.overrun) expected = {2'b10, 8'(position.tag), 6'(bin), data[47:0]};
+    if (!position.overrun && position.erased == POINTS && data[47:40] != 0)
+      fail($sformatf("stream %0d tag %0d bin %0d: reliability %0d in a window with every sample erased", stream,
+                     position.tag, bin, data[47:40]));
 
     if (data != expected || last != (bin == 63)) begin
       $display("MISMATCH stream %0d tag %0d p %0d bin %0d: expected %s last=%0d", stream, position.tag, position.p, bin,
@@ -750,6 +806,7 @@
     window.thr_on = detect_value[stream] & 'hff;
     window.thr_off = (detect_value[stream] >> 8) & 'hff;
     window.bypass = ctrl_value[stream][2];
+    window.hang = (detect_value[stream] >> 16) & 'hff;
     blank_expect[stream].push_back(window);
     return window;
   endfunction
@@ -994,9 +1051,12 @@
 
   // END OF RUN
   task automatic finish_run();
-    for (int k = 0; k < STREAMS; k++)
+    for (int k = 0; k < STREAMS; k++) begin
       $display("stream %0d: %0d samples, %0d weighted, %0d erased, %0d symbols, %0d drops, %0d fillers", k,
                samples_seen[k], weighted_seen[k], erased_seen[k], symbols_done[k], drops_seen[k], fillers[k]);
+      if (erased_windows[k] + mostly_erased[k] > 0)
+        $display("stream %0d: %0d windows erased whole, %0d mostly", k, erased_windows[k], mostly_erased[k]);
+    end
     if (failures == 0) $display("BENCH PASS");
     $finish;
   endtask
@@ -1014,9 +1074,9 @@
   // RUNS
   `include "pbl_tb_runs.svh"
 
-  initial begin
-    #2;
-    case (test)
+  // A list such as hang,erased runs its parts one after another, each from its own reset.
+  task automatic run_one(string name);
+    case (name)
       "workload": run_workload();
       "latency": run_latency();
       "jitter": run_jitter();
@@ -1027,8 +1087,31 @@
       "resets": run_resets();
       "registers": run_registers();
       "scan": run_scan();
-      default: fail($sformatf("unknown run %s", test));
+      "hang": run_hang();
+      "erased": run_erased();
+      default: fail($sformatf("unknown run %s", name));
     endcase
+  endtask
+
+  // The next part's reset comes a quarter period after the edge on which the last part ended, so that the port
+  // checks in reset do not meet that edge.
+  initial begin
+    automatic string name = "";
+    automatic bit first = 1;
+    #2;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i < test.len() && test[i] != ",") begin
+        name = {name, test[i]};
+        continue;
+      end
+      if (!first) begin
+        #(period_ns / 4.0);
+        reset_asserted_ns = $realtime;
+      end
+      run_one(name);
+      name = "";
+      first = 0;
+    end
     finish_run();
   end
 
