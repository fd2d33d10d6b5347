--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -21,6 +21,31 @@
     wait_cycles(8);
   end
 
+  // The blankers' owed-TLAST rings have no reset and the workload owes no filler. With +fill_owed_rings the
+  // blanked output is held for 290 samples of a window of 300, so every stream owes 255 fillers, and the samples
+  // that come while they are paid back take the last place of each ring. A reset then clears the window's counts.
+  if ($test$plusargs("fill_owed_rings")) begin
+    automatic LaneBurst bursts[STREAMS];
+    automatic RxWindow windows[STREAMS];
+    for (int k = 0; k < STREAMS; k++) begin
+      bursts[k] = new;
+      repeat (300) begin
+        bursts[k].sample_i.push_back(random_int(-600, 600));
+        bursts[k].sample_q.push_back(random_int(-600, 600));
+      end
+    end
+    blank_hold_until = $realtime + 1.0e6;
+    for (int k = 0; k < STREAMS; k++) begin
+      windows[k] = launch(k, bursts[k]);
+      windows[k].lossy = 1;
+    end
+    wait_launched(bursts[0], 290);
+    blank_hold_until = $realtime;
+    wait_done(30000.0);
+    reset_pulse(minimum_reset());
+    wait_cycles(8);
+  end
+
   for (int k = 1; k < STREAMS; k++) set_ctrl(k, 3 - k);
   if ($value$plusargs("hang=%d", hang_samples))
     for (int k = 0; k < STREAMS; k++) write_hang(k, hang_samples);
