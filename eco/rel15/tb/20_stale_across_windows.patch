--- a/tb/pbl_tb.sv
+++ b/tb/pbl_tb.sv
@@ -387,6 +387,7 @@
   bit [31:0] blank_packet[STREAMS][$];
   Position spec_expect[STREAMS][$];
   Position spec_current[STREAMS];
+  bit spec_skipped[STREAMS];    // rest of a spectrum packet sent where a drop was expected
   SymbolResult spec_symbol[STREAMS];
   int spec_bin[STREAMS];
   Position finished[$];
@@ -658,6 +659,10 @@
     automatic Position position = spec_current[stream];
     automatic int bin;
     automatic bit [63:0] expected;
+    if (spec_skipped[stream]) begin
+      spec_skipped[stream] = !last;
+      return;
+    end
     if (position == null) begin
       if (spec_expect[stream].size() == 0) begin
         fail($sformatf("stream %0d: spectrum beat with no window expected (%s)", stream, spec_fields(data)));
@@ -681,6 +686,7 @@
       if (position.outcome == DROP) begin
         fail($sformatf("stream %0d tag %0d p %0d: expected a drop beat, got %s", stream, position.tag, position.p,
                        spec_fields(data)));
+        spec_skipped[stream] = !last;
         return;
       end
       spec_symbol[stream] = model_symbol(position);
@@ -772,6 +778,7 @@
       blank_expect[k].delete();
       spec_expect[k].delete();
       spec_current[k] = null;
+      spec_skipped[k] = 0;
       spec_valid_seen[k] = 0;
     end
     deferred.delete();
--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -437,37 +437,54 @@
   wait_stream_done(stream, 20000.0);
 endtask
 
+// Pushes every word of a burst whose receive window is already expected
+function automatic void feed_lane(int stream, LaneBurst burst);
+  for (int n = 0; n < burst.size(); n++) begin
+    automatic LaneWord word = new;
+    word.burst = burst;
+    word.data = {12'(burst.sample_q[n]), 12'(burst.sample_i[n])};
+    lane_feed[stream].push_back(word);
+  end
+endfunction
+
 // Seven complete positions wait at every place but the last for a set that is loaded only after the next receive
-// window has ended. That window ends short of their p+64, and none of them may be taken for incomplete.
-task automatic wait_across_windows(ChannelSet loaded_set);
+// window has ended. A short next window ends short of their p+64 and before their sample p+99 is written, so none
+// of them may be taken for incomplete or stale, while the position bound to that window is incomplete. A next
+// window of 96 samples writes their p+99, so all seven are dropped as stale in it, and its own position runs once
+// the set arrives.
+task automatic wait_across_windows(ChannelSet loaded_set, bit short_next);
   automatic int lengths[$];
   automatic ChannelSet waiting_set = Stimulus::make_channel(17, 3);
+  automatic outcome_t waiting = short_next ? RUN : DROP;
   automatic LaneBurst first, second;
   automatic RxWindow first_window, second_window;
 
   while (blank_expect[0].size() > 0) wait_cycles(10);
   wait_cycles(20);
+  load_channel(0, loaded_set);
   symbol_lengths(lengths, 2, 0);
   first = make_burst(lengths, '{loaded_set}, 3, 2, 0);
   first_window = launch(0, first);
   void'(send_position(0, first.windows[0], first_window, loaded_set, loaded_set.number, RUN));
   for (int j = 0; j < 7; j++)
-    void'(send_position(0, first.size() - POINTS - 4 * j, first_window, waiting_set, waiting_set.number, RUN));
+    void'(send_position(0, first.size() - POINTS - (short_next ? 2 : 4) * j, first_window, waiting_set,
+                        waiting_set.number, waiting));
+  if (!short_next) win_dropped_expected[0] += 7;
 
   // Next window queued behind them
   while (blank_expect[0].size() > 0) wait_cycles(10);
   wait_cycles(20);
-  symbol_lengths(lengths, 1, 0);
-  second = make_burst(lengths, '{waiting_set}, 3, 1, 0);
+  symbol_lengths(lengths, short_next ? 0 : 1, 0);
+  second = make_burst(lengths, '{waiting_set}, 3, short_next ? 0 : 1, 0);
   second_window = expect_window(0, second);
-  void'(send_position(0, second.windows[0], second_window, waiting_set, waiting_set.number, RUN));
-  wait_cycles(20);
-  for (int n = 0; n < second.size(); n++) begin
-    automatic LaneWord word = new;
-    word.burst = second;
-    word.data = {12'(second.sample_q[n]), 12'(second.sample_i[n])};
-    lane_feed[0].push_back(word);
+  if (short_next) begin
+    void'(send_position(0, 0, second_window, waiting_set, waiting_set.number, DROP));
+    win_dropped_expected[0]++;
+  end else begin
+    void'(send_position(0, second.windows[0], second_window, waiting_set, waiting_set.number, RUN));
   end
+  wait_cycles(20);
+  feed_lane(0, second);
   while (blank_expect[0].size() > 0) wait_cycles(10);
   while (spec_expect[0].size() > 8 || spec_current[0] != null) wait_cycles(10);
   wait_cycles(20);
@@ -476,46 +493,110 @@
   wait_stream_done(0, 60000.0);
 endtask
 
-// A window of one receive window waits at the head for its set while stale positions of the next receive window
-// fill every other place of the queue. The set is loaded after a short third receive window has restarted the sample
-// count, when none of them would read as stale any more, so each must have been marked where it waited. The eight
-// windows also fill the output order while the first is still being computed.
+// A complete window near the end of a receive window waits at the head for its set while seven positions of the
+// same window, stale on arrival, fill every other place of the queue. The set is loaded after a short next receive
+// window has restarted the sample count, when none of them would read as stale any more, and before sample p+99 of
+// the head is written, so each of the seven must have been marked where it waited. The eight windows also fill the
+// output order while the first is still being computed.
 task automatic stale_behind_waiting();
   automatic int lengths[$];
   automatic ChannelSet waiting_set = Stimulus::make_channel(19, 3);
-  automatic LaneBurst first, second, third;
-  automatic RxWindow first_window, second_window, third_window;
+  automatic LaneBurst first, second;
+  automatic RxWindow first_window, second_window;
 
-  // Complete window near the end of the first receive window
+  // Complete window near the end of the receive window, then seven positions stale on arrival
   while (blank_expect[0].size() > 0) wait_cycles(10);
   wait_cycles(20);
-  lengths = '{70, 70};
+  lengths = '{62, 62};
   first = make_burst(lengths, '{waiting_set}, 3, 0, 0);
   first_window = launch(0, first);
   void'(send_position(0, first.windows[1], first_window, waiting_set, waiting_set.number, RUN));
-
-  // Seven positions, stale on arrival in the second receive window
-  while (blank_expect[0].size() > 0) wait_cycles(10);
-  wait_cycles(20);
-  lengths = '{62, 62};
-  second = make_burst(lengths, '{waiting_set}, 3, 0, 0);
-  second_window = launch(0, second);
-  wait_launched(second, 128);
+  wait_launched(first, 128);
   for (int j = 0; j < 7; j++)
-    void'(send_position(0, 2 * j, second_window, waiting_set, waiting_set.number, DROP));
+    void'(send_position(0, 2 * j, first_window, waiting_set, waiting_set.number, DROP));
   win_dropped_expected[0] += 7;
 
-  // Third receive window of 16 samples, then the set
+  // Next receive window of 16 samples, then the set
   while (blank_expect[0].size() > 0) wait_cycles(10);
   wait_cycles(20);
   lengths.delete();
-  third = make_burst(lengths, '{waiting_set}, 3, 0, 0);
-  third_window = launch(0, third);
+  second = make_burst(lengths, '{waiting_set}, 3, 0, 0);
+  second_window = launch(0, second);
   while (blank_expect[0].size() > 0) wait_cycles(10);
   load_channel(0, waiting_set);
   wait_stream_done(0, 60000.0);
 endtask
 
+// Sends the window's positions as samples p+32 leave the lane, while fewer than eight are outstanding. A position
+// still unsent at the window's last sample is given up.
+task automatic feed_outstanding(RxWindow window, ChannelSet channel);
+  foreach (window.burst.windows[s]) begin
+    automatic int p = window.burst.windows[s];
+    while ((window.burst.launched() < p + 33 || spec_expect[0].size() >= 8) &&
+           window.burst.launched() < window.burst.size())
+      #(period_ns);
+    if (spec_expect[0].size() >= 8) return;
+    void'(send_position(0, p, window, channel, channel.number, RUN));
+  end
+endtask
+
+// Sixteen samples, six symbols and eight samples, with the FFT windows of the symbols as positions. Each burst is
+// built on a handle of its own, because in Verilator pushes through an array of handles indexed in a loop landed in
+// the wrong elements.
+function automatic LaneBurst symbol_train(ChannelSet channel);
+  automatic LaneBurst burst = new;
+  Stimulus::add_symbol(burst, PREFIX, channel, 3);
+  for (int s = 0; s < 6; s++) begin
+    Stimulus::add_symbol(burst, SYMBOL, channel, 3);
+    burst.windows.push_back(burst.size() - POINTS);
+  end
+  Stimulus::add_symbol(burst, 8, channel, 3);
+  Stimulus::add_impulse(burst, random_int(40, 460));
+  return burst;
+endfunction
+
+// A position on set 9, which never arrives, waits at the head from the end of its receive window on. It turns stale
+// at the write of sample p+99 in the next window and is dropped there, so the complete position behind it and those
+// of two more windows, each 25 samples after the last, are served.
+task automatic set_never_arrives();
+  automatic ChannelSet channel = Stimulus::make_channel(21, 3);
+  automatic LaneBurst bursts[3];
+  automatic RxWindow windows[3];
+  automatic Position orphan;
+
+  while (blank_expect[0].size() > 0) wait_cycles(10);
+  wait_cycles(20);
+  load_channel(0, channel);
+  foreach (bursts[w]) bursts[w] = symbol_train(channel);
+
+  // Positions of the first window, sent before it opens
+  windows[0] = expect_window(0, bursts[0]);
+  for (int s = 0; s < 6; s++) begin
+    if (s == 5) orphan = send_position(0, 416, windows[0], channel, 9, DROP);
+    void'(send_position(0, bursts[0].windows[s], windows[0], channel, channel.number, RUN));
+  end
+  win_dropped_expected[0]++;
+  while (!ctl_idle()) wait_cycles(1);
+  wait_cycles(20);
+  feed_lane(0, bursts[0]);
+
+  for (int w = 1; w < 3; w++) begin
+    wait_launched(bursts[w - 1], bursts[w - 1].size());
+
+    // The drop packet leaves behind the spectra of the first window, so it is looked for at the end of the second.
+    if (w == 2 && !orphan.seen_drop)
+      fail($sformatf("stream 0 tag %0d: p 416, whose set never arrived, not dropped by the end of the next window",
+                     orphan.tag));
+    else if (w == 2 && orphan.first_valid_ns < bursts[1].launch_ns[11])
+      fail($sformatf("stream 0 tag %0d: p 416 dropped before sample p+99 left the lane", orphan.tag));
+
+    #(25 * 4.0 * 12.5);
+    windows[w] = launch(0, bursts[w]);
+    feed_outstanding(windows[w], channel);
+  end
+  wait_stream_done(0, 60000.0);
+endtask
+
 task automatic run_drops();
   automatic int lengths[$];
   automatic ChannelSet channels[STREAMS];
@@ -595,10 +676,14 @@
   window = launch(1, burst);
   feed_positions(1, window, 0, 1, channel);
   wait_done(60000.0);
-  wait_across_windows(channels[0]);
+  wait_across_windows(channels[0], 1);
+  wait_done(60000.0);
+  wait_across_windows(channels[0], 0);
   wait_done(60000.0);
   stale_behind_waiting();
   wait_done(60000.0);
+  set_never_arrives();
+  wait_done(60000.0);
   check_counters();
   check_no_overflow();
 endtask
