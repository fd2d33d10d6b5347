--- a/tb/pbl_tb_pkg.sv
+++ b/tb/pbl_tb_pkg.sv
@@ -63,6 +63,8 @@
     HangWrite hang_writes[$];
     BlankerResult blanker;
     bit closed = 0;
+    int beats_sent;        // beats of its blanked packet, once TLAST has come
+    bit [31:0] last_beat;
 
     function void hang_samples(input int count, output int values[]);
       values = new[count];
--- a/tb/pbl_tb.sv
+++ b/tb/pbl_tb.sv
@@ -523,7 +523,7 @@
   endfunction
 
   // Samples lost behind 255 owed fillers leave no placeholder, so the beats after the fillers belong to samples
-  // as many places later as were lost.
+  // as many places later as were lost. A window that loses its last sample ends on its newest owed filler.
   function automatic void check_lossy(int stream, RxWindow window);
     automatic int count = blank_packet[stream].size();
     automatic int lost = window.length - count;
@@ -552,6 +552,7 @@
     end
     $display("stream %0d: %0d fillers, then %0d samples lost", stream, last - first + 1, lost);
     fillers[stream] += last - first + 1 + lost;
+    if (last == count - 1) filler_lasts[stream]++;
     pulses_expected[stream] += window.blanker.pulse_count;
     if (errors > 0) fail($sformatf("stream %0d: %0d blanked beats differ from the model", stream, errors));
   endfunction
@@ -631,6 +632,8 @@
     if (!blank_expect[stream][0].base_known && blank_packet[stream].size() == ALIGN_BEATS)
       resolve_base(stream, blank_expect[stream][0]);
     if (last) begin
+      blank_expect[stream][0].beats_sent = blank_packet[stream].size();
+      blank_expect[stream][0].last_beat = data;
       check_blank_packet(stream, 0);
       blank_packet[stream].delete();
     end
--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -154,6 +154,90 @@
 endtask
 
 // BACKPRESSURE
+function automatic LaneBurst short_burst(int length);
+  automatic LaneBurst burst = new;
+  repeat (length) begin
+    burst.sample_i.push_back(random_int(-600, 600));
+    burst.sample_q.push_back(random_int(-600, 600));
+  end
+  return burst;
+endfunction
+
+// The packet of a window that fails to end is checked as far as it goes, and a reset clears what is still owed.
+task automatic expect_closed(RxWindow window, real limit, string what);
+  while (!window.closed && $realtime < limit) wait_cycles(10);
+  if (window.closed) return;
+  fail($sformatf("stream 0: no TLAST on the packet of %s after %0d beats", what, blank_packet[0].size()));
+  reset_pulse(minimum_reset());
+  wait_cycles(8);
+endtask
+
+// A hold of 230 to 242 samples from sample 155 of a window of 400 owes fewer than 255 fillers and no sample is
+// lost. The window's TLAST is owed, and a window of three to six samples follows after ten idle lane cycles, while
+// the fillers are still paid back. Its samples are owed too, and each window must end on its own last filler.
+task automatic tlast_behind_owed_fillers();
+  automatic int lengths[$] = '{80, 80, 80, 80, 64};
+  automatic LaneBurst first, second;
+  automatic RxWindow first_window, second_window;
+
+  while (blank_expect[0].size() > 0) wait_cycles(10);
+  wait_cycles(20);
+  first = make_burst(lengths, '{Stimulus::make_channel(31, 3)}, 3, 1, 0);
+  first_window = launch(0, first);
+  wait_launched(first, 155);
+  blank_hold_until = $realtime + random_int(230, 242) * 4.0 * 12.5;
+
+  wait_launched(first, first.size());
+  #(10 * 12.5);
+  second = short_burst(random_int(3, 6));
+  second_window = launch(0, second);
+  expect_closed(second_window, blank_hold_until + 2000 * period_ns,
+                $sformatf("a window of %0d samples sent behind owed fillers", second.size()));
+  if (!first_window.closed || !second_window.closed) return;
+
+  if (!first_window.last_beat[29])
+    fail("stream 0: the packet of a window whose last sample was owed does not end on a filler");
+  if (!second_window.last_beat[29])
+    fail("stream 0: the packet of a window sent behind owed fillers does not end on a filler");
+  $display("stream 0: TLAST on the last fillers of windows of %0d and %0d samples", first_window.beats_sent,
+           second_window.beats_sent);
+endtask
+
+// A hold of 394 to 444 samples from sample 200 of a window of 584 outlasts it. Its last samples are lost behind
+// 255 owed fillers, and the lost TLAST goes to the newest of them, so the packet ends on its last filler well
+// before the next window starts 3,000 cycles after the last sample.
+task automatic tlast_of_lost_sample();
+  automatic int lengths[$] = '{80, 80, 80, 80, 80, 80, 88};
+  automatic LaneBurst burst;
+  automatic RxWindow window;
+  automatic bit [31:0] status;
+  automatic real next_start;
+
+  while (blank_expect[0].size() > 0) wait_cycles(10);
+  wait_cycles(20);
+  burst = make_burst(lengths, '{Stimulus::make_channel(32, 3)}, 3, 2, 1);
+  window = launch(0, burst);
+  window.lossy = 1;
+  wait_launched(burst, 200);
+  blank_hold_until = $realtime + random_int(394, 444) * 4.0 * 12.5;
+
+  wait_launched(burst, burst.size());
+  next_start = $realtime + 3000 * period_ns;
+  expect_closed(window, blank_hold_until + 2000 * period_ns, "a window whose last sample was lost");
+  if (!window.closed) return;
+  if (!window.last_beat[29])
+    fail("stream 0: the packet of a window whose last sample was lost does not end on a filler");
+  reg_read_word(stream_reg(0, STATUS), status);
+  if (!status[8]) fail("stream 0: LOST clear after a window lost its last samples");
+  reg_write_word(stream_reg(0, STATUS), 32'h100);
+
+  while ($realtime < next_start) wait_cycles(10);
+  lengths = '{80};
+  burst = make_burst(lengths, '{Stimulus::make_channel(33, 3)}, 3, 1, 0);
+  window = launch(0, burst);
+  wait_done(20000.0);
+endtask
+
 task automatic run_backpressure();
   automatic int lengths[$];
   automatic ChannelSet channels[STREAMS];
@@ -206,6 +290,11 @@
   check_counters();
   check_no_overflow();
 
+  // Owed TLASTs on stream 0
+  tlast_behind_owed_fillers();
+  tlast_of_lost_sample();
+  check_counters();
+
   // A hold of 340 samples on stream 0, long enough to owe 255 fillers and then lose samples. LOST cleared while
   // samples are still being lost must set again.
   symbol_lengths(lengths, 7, 0);
