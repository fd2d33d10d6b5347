--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -317,6 +317,49 @@
 endtask
 
 // CHANNEL SETS
+// Malformed sets sent about 200 cycles after the last sample of a window in flight are discarded as before, and each
+// also counts in CTL_ERRORS: a set whose TLAST comes on its tenth word, a header after 20 words followed by a whole
+// set, and a set that runs three words past its 64th.
+task automatic malformed_sets_in_flight(ChannelSet channel);
+  automatic string shapes[3] = '{"a set of ten words", "a header inside a set", "a set of 67 words"};
+  automatic int lengths[$];
+  automatic LaneBurst burst;
+  automatic RxWindow window;
+  automatic bit [31:0] value;
+
+  foreach (shapes[shape]) begin
+    while (blank_expect[0].size() > 0) wait_cycles(10);
+    symbol_lengths(lengths, 1, 0);
+    burst = make_burst(lengths, '{channel}, 3, 1, 0);
+    window = launch(0, burst);
+    feed_positions(0, window, 0, 0, channel);
+    wait_launched(burst, burst.windows[0] + 64);
+    wait_cycles(200);
+
+    ctl_push(0, 64'(50 + shape), 2'd1, 1'b0);
+    case (shape)
+      0: for (int k = 0; k < 10; k++) ctl_push(0, channel.word(k), 2'd2, k == 9);
+      1: begin
+        for (int k = 0; k < 20; k++) ctl_push(0, channel.word(k), 2'd2, 1'b0);
+        send_channel(0, channel);
+      end
+      default: for (int k = 0; k < POINTS + 3; k++) ctl_push(0, channel.word(k % POINTS), 2'd2, k == POINTS + 2);
+    endcase
+    set_dropped_expected[0] += (shape == 1) ? 2 : 1;
+    wait_stream_done(0, 20000.0);
+    wait_cycles(20);
+
+    reg_read_word(stream_reg(0, CTL_ERRORS), value);
+    if (value < ctl_errors_expected[0] + 1)
+      fail($sformatf("CTL_ERRORS[0] reads %0d after %s sent while a window was in flight, expected at least %0d",
+                     value, shapes[shape], ctl_errors_expected[0] + 1));
+    ctl_errors_expected[0] = value;
+    reg_expect(stream_reg(0, SET_DROPPED), set_dropped_expected[0],
+               $sformatf("SET_DROPPED[0] after %s", shapes[shape]));
+    reg_expect(stream_reg(0, LOADED_SET), 32'h100 | channel.number, $sformatf("LOADED_SET[0] after %s", shapes[shape]));
+  end
+endtask
+
 task automatic run_channel();
   automatic int lengths[$];
   automatic ChannelSet sets[6];
@@ -412,6 +455,11 @@
                    ctl_errors_expected[0] + 1));
   ctl_errors_expected[0] = value;
   check_counters();
+
+  // Malformed sets while a window is in flight
+  load_channel(0, sets[3]);
+  malformed_sets_in_flight(sets[3]);
+  check_counters();
 endtask
 
 // DROPS
