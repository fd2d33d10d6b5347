Release 1.4: the pulse run checks PULSE (STATUS[9]) against pulse events, writes, resets and a saturated PULSE_COUNT.

--- a/tb/pbl_tb.sv
+++ b/tb/pbl_tb.sv
@@ -1100,6 +1100,7 @@
       "scan": run_scan();
       "hang": run_hang();
       "erased": run_erased();
+      "pulse": run_pulse();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
--- a/tb/pbl_tb_runs.svh
+++ b/tb/pbl_tb_runs.svh
@@ -1320,3 +1320,227 @@
     fail($sformatf("stream 0: %0d windows erased whole and %0d mostly, expected at least 2 and 1", whole[0],
                    mostly[0]));
 endtask
+
+// PULSE FLAG
+localparam bit [31:0] PULSE = 32'h200;
+localparam int PULSE_START = 66;
+
+// Quiet samples whose power rounds to 0, with one pulse at `start`
+function automatic LaneBurst pulse_burst(int length, int start);
+  automatic LaneBurst burst = new;
+  for (int n = 0; n < length; n++) begin
+    burst.sample_i.push_back(random_int(-8, 8));
+    burst.sample_q.push_back(random_int(-8, 8));
+  end
+  Stimulus::add_pulse(burst, start, 6);
+  return burst;
+endfunction
+
+function automatic LaneBurst copy_burst(LaneBurst shape);
+  automatic LaneBurst burst = new;
+  burst.sample_i = shape.sample_i;
+  burst.sample_q = shape.sample_q;
+  return burst;
+endfunction
+
+function automatic int model_pulses(LaneBurst burst);
+  automatic RxWindow window = new;
+  window.burst = burst;
+  window.length = burst.size();
+  window.analyze();
+  return window.blanker.pulse_count;
+endfunction
+
+task automatic expect_pulse_flags(bit [STREAMS-1:0] set, string what);
+  for (int k = 0; k < STREAMS; k++)
+    reg_expect(stream_reg(k, STATUS), set[k] ? PULSE : 32'h0, $sformatf("STATUS[%0d] %s", k, what));
+endtask
+
+// Bursts with pulses on every lane, checked against the model
+task automatic pulses_on_every_stream();
+  automatic int lengths[$];
+  automatic LaneBurst bursts[STREAMS];
+  automatic RxWindow windows[STREAMS];
+
+  symbol_lengths(lengths, 3, 0);
+  for (int k = 0; k < STREAMS; k++) bursts[k] = make_burst(lengths, '{Stimulus::make_channel(k + 1, 3)}, 3, 2, 1);
+  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
+  for (int k = 0; k < STREAMS; k++) wait_launched(bursts[k], bursts[k].size());
+  wait_done(20000.0);
+  for (int k = 0; k < STREAMS; k++)
+    if (pulses_expected[k] == 0) fail($sformatf("stream %0d: the model finds no pulse in the burst", k));
+endtask
+
+// One pulse on lane 0, run at twice the core period with its rising edges three quarters into a core cycle. The
+// reset ends and the burst is queued at fixed lane edges, so every repeat is the same sequence of core cycles from
+// the reset on, whichever clocks the partition gates, and the pulse event falls in the same cycle each time. The
+// write leaves `offset` cycles after the core edge that follows the launch of the pulse's first word.
+task automatic write_near_pulse(LaneBurst shape, int offset, int target, bit [31:0] data, output bit [31:0] value);
+  automatic LaneBurst burst = copy_burst(shape);
+  automatic RxWindow window;
+  automatic bit [31:0] unused;
+
+  wait_cycles(1);
+  #(period_ns / 4.0);
+  assert_reset();
+  #(minimum_reset());
+  lane_period[0] = 2.0 * period_ns;
+  lane_trim[0] = 0.0;
+  set_lane_phase(0.75 * period_ns);
+  @(posedge lane[0].clk);
+  #(period_ns / 2.0);
+  rst_n = 1'b1;
+  repeat (8) @(posedge lane[0].clk);
+  window = launch(0, burst);
+  while (burst.launched() <= PULSE_START) @(posedge core_clk);
+  wait_cycles(offset);
+  #(0.2);
+  reg_sync_host = 1;
+  reg_access(1'b1, stream_reg(0, target), data, unused, 1);
+  reg_sync_host = 0;
+  wait_launched(burst, burst.size());
+  wait_done(20000.0);
+  reg_read_word(stream_reg(0, target), value);
+endtask
+
+// A write to PULSE_COUNT leaves the increment of its own cycle, so across the offsets PULSE_COUNT reads 1 up to
+// the write that meets the event and 0 after it. A clear of PULSE at the same offsets must leave PULSE set exactly
+// where PULSE_COUNT reads 1, the offset that meets the event included.
+task automatic clear_meets_pulse(int first, int last);
+  automatic LaneBurst shape = pulse_burst(96, PULSE_START);
+  automatic bit [31:0] counts[$];
+  automatic bit [31:0] flags[$];
+  automatic bit [31:0] value;
+  automatic int meets = -1;
+  automatic bit ok = 1;
+
+  if (model_pulses(shape) != 1) fail($sformatf("the model finds %0d pulses in the burst, expected 1",
+                                                model_pulses(shape)));
+  for (int offset = first; offset <= last; offset++) begin
+    write_near_pulse(shape, offset, PULSE_COUNT, 32'h0, value);
+    counts.push_back(value);
+    write_near_pulse(shape, offset, STATUS, PULSE, value);
+    flags.push_back(value);
+  end
+
+  foreach (counts[i]) if (counts[i] == 1) meets = i;
+  if (meets < 0 || meets == counts.size() - 1) ok = 0;
+  foreach (counts[i]) begin
+    if (counts[i] != ((i <= meets) ? 1 : 0)) ok = 0;
+    if (flags[i] != ((i <= meets) ? PULSE : 32'h0)) ok = 0;
+  end
+  if (!ok) begin
+    foreach (counts[i])
+      $display("write at offset %0d: PULSE_COUNT[0] = %0d after a count write, STATUS[0] = 0x%08h after a clear",
+               first + i, counts[i], flags[i]);
+    fail("PULSE does not follow a clear that meets a pulse event");
+  end else begin
+    $display("a write at offset %0d meets the pulse event, and the clear there leaves PULSE set", first + meets);
+  end
+endtask
+
+// Thresholds on either side of a steady signal's ratio of 16 (on at 8, off at 40) switch the detector's flag at
+// every sample, so every second sample is a pulse event. Lane 0 sends a sample every three core cycles, which the
+// detector's steps of two cycles keep up with. Three windows of 44,000 samples take PULSE_COUNT past 65,535.
+task automatic saturate_pulse_count();
+  localparam int SAMPLES = 44000;
+  automatic LaneBurst burst;
+  automatic RxWindow window;
+
+  detect_value[0] = 'h2808;
+  reg_write_word(stream_reg(0, DETECT), detect_value[0]);
+  lane_period[0] = 0.75 * period_ns;
+  repeat (3) begin
+    burst = new;
+    for (int n = 0; n < SAMPLES; n++) begin
+      burst.sample_i.push_back(400);
+      burst.sample_q.push_back(-300);
+    end
+    window = launch(0, burst);
+    wait_launched(burst, burst.size());
+    wait_done(20000.0);
+  end
+  if (pulses_expected[0] < 65535)
+    fail($sformatf("stream 0: the model finds %0d pulse events, too few to saturate", pulses_expected[0]));
+  pulses_known[0] = 0;
+  reg_expect(stream_reg(0, PULSE_COUNT), 32'hffff, "PULSE_COUNT[0] saturated");
+  lane_period[0] = 12.5;
+  detect_value[0] = 'h1830;
+  reg_write_word(stream_reg(0, DETECT), detect_value[0]);
+endtask
+
+task automatic run_pulse();
+  automatic bit [31:0] value;
+  automatic int polls = 0;
+  automatic LaneBurst burst;
+  automatic RxWindow window;
+
+  start_up();
+  reg_expect(REG_REVISION, REVISION_VALUE, "REVISION");
+  expect_pulse_flags('0, "after reset");
+
+  // Set by pulses, and reading it or PULSE_COUNT clears neither
+  pulses_on_every_stream();
+  expect_pulse_flags('1, "after pulses");
+  check_counters();
+  expect_pulse_flags('1, "after reading the counters");
+
+  // Writes that leave it: LOST alone, every other bit, and ones at every other offset but CTRL and DETECT, which
+  // clears the counters
+  for (int k = 0; k < STREAMS; k++) begin
+    reg_write_word(stream_reg(k, STATUS), 32'h100);
+    reg_write_word(stream_reg(k, STATUS), ~PULSE);
+    for (int offset = LOADED_SET; offset < 32; offset++) reg_write_word(stream_reg(k, offset), 32'hffff_ffff);
+  end
+  reg_write_word(REG_LANE_STATUS, 32'hffff_ffff);
+  reg_write_word(REG_REVISION, 32'hffff_ffff);
+  clear_expectations();
+  expect_pulse_flags('1, "after writes without bit 9");
+  check_counters();
+
+  // Cleared by a one in bit 9, stream by stream
+  for (int k = 0; k < STREAMS; k++) begin
+    reg_write_word(stream_reg(k, STATUS), PULSE);
+    expect_pulse_flags(4'b1110 << k, $sformatf("after clearing PULSE of streams up to %0d", k));
+  end
+
+  // A write to PULSE_COUNT leaves it clear
+  for (int k = 0; k < STREAMS; k++) reg_write_word(stream_reg(k, PULSE_COUNT), 32'hffff_ffff);
+  expect_pulse_flags('0, "after writing PULSE_COUNT");
+  check_counters();
+
+  // Kept through lane soft resets, cleared by rst_n
+  pulses_on_every_stream();
+  reg_write_word(REG_LANE_RESET, 32'hf);
+  do begin
+    reg_read_word(REG_LANE_RESET, value);
+    polls++;
+  end while (value != 0 && polls < 50);
+  if (value != 0) fail($sformatf("LANE_RESET reads 0x%08h after 50 reads", value));
+  expect_pulse_flags('1, "after lane soft resets");
+  wait_cycles(1);
+  #(period_ns / 4.0);
+  reset_pulse(minimum_reset());
+  wait_cycles(8);
+  expect_pulse_flags('0, "after rst_n");
+  check_counters();
+
+  // A clear in the cycle of a pulse event
+  clear_meets_pulse(13, 21);
+
+  // Set by a pulse at a saturated PULSE_COUNT
+  wait_cycles(1);
+  #(period_ns / 4.0);
+  reset_pulse(minimum_reset());
+  wait_cycles(8);
+  saturate_pulse_count();
+  reg_write_word(stream_reg(0, STATUS), PULSE);
+  expect_pulse_flags('0, "after clearing PULSE at a saturated count");
+  burst = pulse_burst(96, PULSE_START);
+  window = launch(0, burst);
+  wait_launched(burst, burst.size());
+  wait_done(20000.0);
+  expect_pulse_flags(4'b0001, "after a pulse at a saturated count");
+  reg_expect(stream_reg(0, PULSE_COUNT), 32'hffff, "PULSE_COUNT[0] still saturated");
+  check_no_overflow();
+endtask
