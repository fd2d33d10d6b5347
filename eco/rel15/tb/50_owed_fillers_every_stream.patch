--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -263,6 +263,79 @@
   wait_done(20000.0);
 endtask
 
+// Windows still open when the time is up are checked as far as they go, and one reset clears what every stream owes.
+task automatic expect_all_closed(RxWindow windows[STREAMS], real limit, string what);
+  automatic bit open = 0;
+  foreach (windows[k])
+    while (!windows[k].closed && $realtime < limit) wait_cycles(10);
+  foreach (windows[k])
+    if (!windows[k].closed) begin
+      fail($sformatf("stream %0d: no TLAST on the packet of %s after %0d beats", k, what, blank_packet[k].size()));
+      open = 1;
+    end
+  if (!open) return;
+  reset_pulse(minimum_reset());
+  wait_cycles(8);
+endtask
+
+// Windows of 416 samples on all four streams, held from sample 80 until after their ends, lose their last samples
+// behind 255 owed fillers. Each stream then waits with 255 fillers owed and no sample coming, which must not set
+// LOST again once it is cleared, and each packet ends on its newest filler after the release.
+task automatic owed_fillers_every_stream();
+  automatic int lengths[$] = '{80, 80, 80, 80, 80};
+  automatic LaneBurst bursts[STREAMS];
+  automatic RxWindow windows[STREAMS];
+  automatic bit [31:0] status;
+  automatic int reads;
+
+  for (int k = 0; k < STREAMS; k++)
+    while (blank_expect[k].size() > 0) wait_cycles(10);
+  wait_cycles(20);
+  for (int k = 0; k < STREAMS; k++) begin
+    bursts[k] = make_burst(lengths, '{Stimulus::make_channel(34 + k, ctrl_value[k] & 3)}, ctrl_value[k] & 3, 2, 1);
+    windows[k] = launch(k, bursts[k]);
+    windows[k].lossy = 1;
+  end
+
+  // Hold past every window's end
+  wait_launched(bursts[0], 80);
+  blank_hold_until = $realtime + 1.0e6;
+  for (int k = 0; k < STREAMS; k++) wait_launched(bursts[k], bursts[k].size());
+
+  // Windows ended behind 255 owed fillers
+  for (int k = 0; k < STREAMS; k++) begin
+    reads = 0;
+    do begin
+      reg_read_word(stream_reg(k, STATUS), status);
+      reads++;
+    end while (status[0] && reads < 20);
+    if (status[0]) fail($sformatf("stream %0d: receive window still open %0d reads after its last sample", k, reads));
+    if (!status[8]) fail($sformatf("stream %0d: LOST clear after a window lost its last samples", k));
+  end
+  wait_cycles(20);
+
+  // LOST cleared with no sample coming
+  for (int k = 0; k < STREAMS; k++) reg_write_word(stream_reg(k, STATUS), 32'h100);
+  wait_cycles(200);
+  for (int k = 0; k < STREAMS; k++) begin
+    reg_read_word(stream_reg(k, STATUS), status);
+    if (status[8]) fail($sformatf("stream %0d: LOST set again while 255 fillers were owed and no sample came", k));
+  end
+
+  // Release
+  blank_hold_until = $realtime;
+  expect_all_closed(windows, $realtime + 4000 * period_ns, "a window that ended behind 255 owed fillers");
+  foreach (windows[k]) if (!windows[k].closed) return;
+  foreach (windows[k])
+    if (!windows[k].last_beat[29])
+      fail($sformatf("stream %0d: the packet of a window that ended behind 255 owed fillers does not end on a filler",
+                     k));
+  for (int k = 0; k < STREAMS; k++) begin
+    reg_read_word(stream_reg(k, STATUS), status);
+    if (status[8]) fail($sformatf("stream %0d: LOST set after the owed fillers were paid back", k));
+  end
+endtask
+
 task automatic run_backpressure();
   automatic int lengths[$];
   automatic ChannelSet channels[STREAMS];
@@ -320,6 +393,10 @@
   tlast_of_lost_sample();
   check_counters();
 
+  // Owed fillers on every stream
+  owed_fillers_every_stream();
+  check_counters();
+
   // A hold of 340 samples on stream 0, long enough to owe 255 fillers and then lose samples. LOST cleared while
   // samples are still being lost must set again.
   symbol_lengths(lengths, 7, 0);
