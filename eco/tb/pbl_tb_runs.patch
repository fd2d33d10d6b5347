--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -7,6 +7,7 @@
   automatic real idle_start = 0.0;
   automatic real idle_end = 0.0;
   automatic int lengths[$];
+  automatic int hang_samples = 0;
 
   start_up(12.450, 12.480);
 
@@ -21,6 +22,8 @@
   end
 
   for (int k = 1; k < STREAMS; k++) set_ctrl(k, 3 - k);
+  if ($value$plusargs("hang=%d", hang_samples))
+    for (int k = 0; k < STREAMS; k++) write_hang(k, hang_samples);
   symbol_lengths(lengths, symbols, 0);
 
   for (int frame = 0; frame < frames; frame++) begin
@@ -785,7 +788,7 @@
 
 function automatic bit [31:0] writable(bit [7:0] addr);
   if (addr >= 8'h80 && addr[4:0] == CTRL) return 32'h7;
-  if (addr >= 8'h80 && addr[4:0] == DETECT) return 32'hffff;
+  if (addr >= 8'h80 && addr[4:0] == DETECT) return 32'hff_ffff;
   return 32'h0;
 endfunction
 
@@ -862,7 +865,11 @@
     reg_expect(stream_reg(k, CTRL), random & 7, "CTRL");
     random = $urandom();
     reg_write_word(stream_reg(k, DETECT), random);
-    reg_expect(stream_reg(k, DETECT), random & 'hffff, "DETECT");
+    reg_expect(stream_reg(k, DETECT), random & 'hff_ffff, "DETECT");
+    for (int b = 16; b < 32; b++) begin
+      reg_write_word(stream_reg(k, DETECT), 32'(1) << b);
+      reg_expect(stream_reg(k, DETECT), (b < 24) ? 32'(1) << b : 32'h0, $sformatf("DETECT with bit %0d written", b));
+    end
     reg_write_word(stream_reg(k, CTRL), 3);
     reg_write_word(stream_reg(k, DETECT), 'h1830);
   end
@@ -1009,3 +1016,204 @@
     reg_expect(REG_LANE_ALIGN_ERR + k, 0, $sformatf("LANE_ALIGN_ERR[%0d] in scan mode", k));
   reg_expect(stream_reg(1, DETECT), 32'h1830, "DETECT[1] in scan mode");
 endtask
+
+// HANG TIME
+localparam int HANG_EARLY = 8;
+localparam int HANG_LATE = 4;
+
+// A write in an open receive window acts on the next sample that the detector takes. The bench knows that sample
+// only to within the words launched around the access, widened for the lane crossing.
+task automatic write_hang(int stream, int value, RxWindow window = null);
+  automatic HangWrite write = new;
+  automatic int launched = (window != null) ? window.burst.launched() - window.base : 0;
+  detect_value[stream] = (value << 16) | (detect_value[stream] & 'hffff);
+  reg_write_word(stream_reg(stream, DETECT), {8'($urandom()), 8'(value), 16'(detect_value[stream])});
+  if (window == null) return;
+  write.value = value;
+  write.low = launched - HANG_EARLY;
+  write.high = window.burst.launched() - window.base + HANG_LATE;
+  write.first = write.low;
+  window.hang_writes.push_back(write);
+endtask
+
+task automatic check_detect(string when);
+  for (int k = 0; k < STREAMS; k++)
+    reg_expect(stream_reg(k, DETECT), detect_value[k], $sformatf("DETECT[%0d] %s", k, when));
+endtask
+
+// Pulse counts of the model over the same samples with no hang, to show that the run merges pulses
+function automatic int pulses_without_hang(RxWindow window);
+  automatic RxWindow plain = new;
+  plain.burst = window.burst;
+  plain.base = window.base;
+  plain.length = window.length;
+  plain.thr_on = window.thr_on;
+  plain.thr_off = window.thr_off;
+  plain.analyze();
+  return plain.blanker.pulse_count;
+endfunction
+
+task automatic run_hang();
+  localparam int SYMBOLS = 10;
+  automatic int hang_values[4] = '{0, 1, 40, 255};
+  automatic int train[$] = '{100, 133, 178, 240, 310, 400, 700, 780};
+  automatic int lengths[$];
+  automatic ChannelSet channels[STREAMS];
+  automatic LaneBurst bursts[STREAMS];
+  automatic RxWindow windows[STREAMS];
+  automatic RxWindow after[STREAMS];
+  automatic int merged[STREAMS] = '{default: 0};
+  automatic real shortest = minimum_reset();
+
+  start_up();
+  for (int k = 0; k < STREAMS; k++) begin
+    channels[k] = Stimulus::make_channel(k + 1, 3);
+    load_channel(k, channels[k]);
+  end
+  symbol_lengths(lengths, SYMBOLS, 0);
+
+  // Every stream at each hang value in turn, with a train of pulses whose gaps grow from 20 to 280 samples. The
+  // signal is near zero between the sixth and seventh pulse, so that nothing but a pulse passes there and a hang of
+  // 255 ends. The last pulse hangs into the window end at 40 and 255, and the next window starts clear.
+  for (int round = 0; round < 4; round++) begin
+    for (int k = 0; k < STREAMS; k++) write_hang(k, hang_values[(k + round) % 4]);
+    check_detect("before a receive window");
+    for (int k = 0; k < STREAMS; k++) begin
+      bursts[k] = make_burst(lengths, '{channels[k]}, 3, 0, 0);
+      for (int n = 420; n < 700; n++) begin
+        bursts[k].sample_i[n] = random_int(-8, 8);
+        bursts[k].sample_q[n] = random_int(-8, 8);
+      end
+      foreach (train[i]) Stimulus::add_pulse(bursts[k], train[i], 8);
+    end
+    for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
+    for (int k = 0; k < STREAMS; k++) start_feed(k, windows[k], 0, SYMBOLS - 1, channels[k]);
+    wait_feeds();
+    wait_done(30000.0);
+    for (int k = 0; k < STREAMS; k++) begin
+      automatic int plain = pulses_without_hang(windows[k]);
+      $display("stream %0d, hang %0d: %0d pulses, %0d without hang", k, windows[k].hang,
+               windows[k].blanker.pulse_count, plain);
+      if (windows[k].hang >= 40 && windows[k].blanker.pulse_count >= plain)
+        fail($sformatf("stream %0d: no pulses merge at hang %0d", k, windows[k].hang));
+      merged[k] += plain - windows[k].blanker.pulse_count;
+    end
+    check_counters();
+  end
+
+  // Writes in a hang: a longer hang, a shorter one above and below the samples already counted, 0, and a hang
+  // into the window end. Each acts from the next sample on, whatever the hang in force before.
+  for (int k = 0; k < STREAMS; k++) write_hang(k, 40);
+  for (int k = 0; k < STREAMS; k++) begin
+    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 0, 0);
+    Stimulus::add_pulse(bursts[k], 100, 6);
+    Stimulus::add_pulse(bursts[k], 280, 6);
+    Stimulus::add_pulse(bursts[k], 400, 6);
+    Stimulus::add_pulse(bursts[k], 520, 6);
+    Stimulus::add_pulse(bursts[k], 700, 6);
+  end
+  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
+  for (int k = 0; k < STREAMS; k++) start_feed(k, windows[k], 0, SYMBOLS - 1, channels[k]);
+  begin
+    automatic int points[6] = '{125, 315, 450, 480, 580, 620};
+    automatic int values[6] = '{120, 70, 20, 255, 0, 200};
+    for (int i = 0; i < 6; i++) begin
+      wait_launched(bursts[0], points[i]);
+      for (int k = 0; k < STREAMS; k++) write_hang(k, values[i], windows[k]);
+    end
+  end
+  check_detect("after writes in a receive window");
+  wait_feeds();
+  wait_done(30000.0);
+  check_counters();
+
+  // Lane soft reset in a hang of 200: the new receive window starts clear and keeps the hang time.
+  for (int k = 0; k < STREAMS; k++) write_hang(k, 200);
+  for (int k = 0; k < STREAMS; k++) begin
+    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 0, 0);
+    Stimulus::add_pulse(bursts[k], 100, 6);
+    Stimulus::add_pulse(bursts[k], 400, 6);
+  end
+  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
+  for (int k = 0; k < STREAMS; k++) start_feed(k, windows[k], 0, SYMBOLS - 1, channels[k]);
+  for (int k = 0; k < STREAMS; k++)
+    soft_reset_mid_window(k, bursts[k], windows[k], channels[k], 200 + 15 * k, after[k]);
+  wait_feeds();
+  wait_done(30000.0);
+  for (int k = 0; k < STREAMS; k++) begin
+    if (windows[k].length >= bursts[k].size())
+      fail($sformatf("stream %0d: the lane soft reset did not close the receive window", k));
+    win_dropped_expected[k] = drops_seen[k];
+  end
+  check_counters();
+  check_detect("after lane soft resets");
+
+  // Reset in a hang: DETECT returns to its reset value and the restarted windows run with no hang.
+  for (int k = 0; k < STREAMS; k++) begin
+    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 0, 0);
+    Stimulus::add_pulse(bursts[k], 100, 6);
+    Stimulus::add_pulse(bursts[k], 500, 6);
+    Stimulus::add_pulse(bursts[k], 540, 6);
+  end
+  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
+  for (int k = 0; k < STREAMS; k++) start_feed(k, windows[k], 0, SYMBOLS - 1, channels[k]);
+  wait_launched(bursts[0], 160);
+  assert_reset();
+  for (int k = 0; k < STREAMS; k++) load_channel(k, channels[k]);
+  #(shortest);
+  rst_n = 1'b1;
+  restart_windows(channels);
+  check_detect("after a reset in a hang");
+  wait_feeds();
+  wait_done(30000.0);
+  check_counters();
+  check_no_overflow();
+  for (int k = 0; k < STREAMS; k++) $display("stream %0d: %0d pulses merged by the hang", k, merged[k]);
+endtask
+
+// ERASED WINDOWS
+// A pulse of 150 samples with a long hang erases whole windows. Those must leave with reliability 0, and the
+// windows only partly erased at either end keep the usual reliability.
+task automatic run_erased();
+  localparam int SYMBOLS = 8;
+  automatic int hang_values[STREAMS] = '{255, 200, 128, 64};
+  automatic int starts[2] = '{100, 260};
+  automatic int lengths[$];
+  automatic ChannelSet channels[STREAMS];
+  automatic LaneBurst bursts[STREAMS];
+  automatic RxWindow windows[STREAMS];
+  automatic int whole[STREAMS] = erased_windows;
+  automatic int mostly[STREAMS] = mostly_erased;
+
+  start_up();
+  for (int k = 0; k < STREAMS; k++) begin
+    if (k != 0) set_ctrl(k, k - 1);
+    channels[k] = Stimulus::make_channel(k + 1, ctrl_value[k] & 3);
+    load_channel(k, channels[k]);
+    write_hang(k, hang_values[k]);
+  end
+  check_detect("before a receive window");
+  symbol_lengths(lengths, SYMBOLS, 0);
+
+  foreach (starts[i]) begin
+    for (int k = 0; k < STREAMS; k++) begin
+      bursts[k] = make_burst(lengths, '{channels[k]}, ctrl_value[k] & 3, 0, 0);
+      Stimulus::add_pulse(bursts[k], starts[i], 150);
+    end
+    for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
+    for (int k = 0; k < STREAMS; k++) start_feed(k, windows[k], 0, SYMBOLS - 1, channels[k]);
+    wait_feeds();
+    wait_done(30000.0);
+  end
+  check_counters();
+  check_no_overflow();
+
+  for (int k = 0; k < STREAMS; k++) begin
+    whole[k] = erased_windows[k] - whole[k];
+    mostly[k] = mostly_erased[k] - mostly[k];
+    $display("stream %0d, hang %0d: %0d windows erased whole, %0d mostly", k, hang_values[k], whole[k], mostly[k]);
+  end
+  if (whole[0] < 2 || mostly[0] < 1)
+    fail($sformatf("stream 0: %0d windows erased whole and %0d mostly, expected at least 2 and 1", whole[0],
+                   mostly[0]));
+endtask
