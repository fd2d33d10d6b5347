// WORKLOAD
task automatic run_workload();
  automatic int frames = 3;
  automatic int symbols = 6;
  automatic real load_start = 0.0;
  automatic real load_end = 0.0;
  automatic real idle_start = 0.0;
  automatic real idle_end = 0.0;
  automatic int lengths[$];

  start_up(12.450, 12.480);

  // The position queue's entries have no reset and the workload never fills the queue, so a netlist run leaves
  // most of them unknown. With +fill_position_queues every entry is written once and a reset then empties the queue.
  if ($test$plusargs("fill_position_queues")) begin
    for (int k = 0; k < STREAMS; k++) repeat (8) ctl_push(k, '0, 2'd0, 1'b1);
    while (!ctl_idle()) wait_cycles(1);
    wait_cycles(8);
    reset_pulse(minimum_reset());
    wait_cycles(8);
  end

  for (int k = 1; k < STREAMS; k++) set_ctrl(k, 3 - k);
  symbol_lengths(lengths, symbols, 0);

  for (int frame = 0; frame < frames; frame++) begin
    automatic LaneBurst bursts[STREAMS];
    automatic RxWindow windows[STREAMS];
    automatic real frame_start;
    automatic real half_ns;

    // Channel sets for this frame, sent in the idle half
    for (int k = 0; k < STREAMS; k++) begin
      automatic ChannelSet channel = Stimulus::make_channel(frame * STREAMS + k + 1, ctrl_value[k] & 3);
      load_channel(k, channel);
      bursts[k] = make_burst(lengths, '{channel}, ctrl_value[k] & 3, 2, 1);
    end
    while (!ctl_idle()) wait_cycles(1);

    // Receive half, all sectors together
    frame_start = $realtime;
    half_ns = bursts[0].size() * 4.0 * 12.5;
    for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
    for (int k = 0; k < STREAMS; k++) start_feed(k, windows[k], 0, symbols - 1, loaded[k]);
    if (frame == frames - 1) begin
      wait_launched(bursts[0], bursts[0].windows[1]);
      load_start = $realtime;
    end
    wait_feeds();
    for (int k = 0; k < STREAMS; k++) wait_launched(bursts[k], bursts[k].size());
    if (frame == frames - 1) load_end = $realtime;

    // Idle half with the lane clocks running
    wait_done(20000.0);
    if (frame == frames - 1) begin
      idle_start = $realtime + 1000.0;
      idle_end = frame_start + 2.0 * half_ns;
      if (idle_end - idle_start < 2000.0) fail("idle half too short for the power window");
    end
    while ($realtime < frame_start + 2.0 * half_ns) wait_cycles(10);
  end

  check_counters();
  check_no_overflow();
  $display("FIGURE symbol_cycles %0d", symbol_cycles());
  $display("FIGURE load_start_ns %0d", int'(load_start));
  $display("FIGURE load_end_ns %0d", int'(load_end));
  $display("FIGURE idle_start_ns %0d", int'(idle_start));
  $display("FIGURE idle_end_ns %0d", int'(idle_end));
endtask

// LATENCY
task automatic run_latency();
  automatic int stream = 0;
  automatic int lengths[$];
  automatic ChannelSet channel;
  automatic LaneBurst burst;
  automatic RxWindow window;

  start_up();
  channel = Stimulus::make_channel(1, 3);
  load_channel(stream, channel);

  // Back-to-back windows
  symbol_lengths(lengths, 6, 0);
  burst = make_burst(lengths, '{channel}, 3, 2, 1);
  window = launch(stream, burst);
  feed_positions(stream, window, 0, 5, channel);
  wait_done(20000.0);

  // Isolated windows, one at the start of a burst
  symbol_lengths(lengths, 4, 0);
  burst = make_burst(lengths, '{channel}, 3, 1, 0);
  window = launch(stream, burst);
  feed_positions(stream, window, 0, 0, channel);
  feed_positions(stream, window, 2, 2, channel);
  wait_done(20000.0);

  // A window whose position arrives early
  symbol_lengths(lengths, 2, 0);
  burst = make_burst(lengths, '{channel}, 3, 1, 0);
  window = launch(stream, burst);
  feed_positions(stream, window, 1, 1, channel, -60);
  wait_done(20000.0);

  $display("FIGURE latency_cycles %0d", worst_latency());
  check_counters();
  check_no_overflow();
endtask

// JITTER
task automatic run_jitter();
  automatic int lengths[$];
  automatic ChannelSet channels[STREAMS];
  automatic LaneBurst bursts[STREAMS];
  automatic RxWindow windows[STREAMS];

  // Equal lane clocks in phase, so that the four streams start their windows in the same cycle
  start_up(12.5, 12.5, 0.0);
  for (int k = 0; k < STREAMS; k++) begin
    if (k != 3) set_ctrl(k, k);
    channels[k] = Stimulus::make_channel(k + 1, k);
    load_channel(k, channels[k]);
  end
  while (!ctl_idle()) wait_cycles(1);

  symbol_lengths(lengths, 7, 1);
  for (int k = 0; k < STREAMS; k++) bursts[k] = make_burst(lengths, '{channels[k]}, k, 1, 1);
  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
  for (int k = 0; k < STREAMS; k++) begin
    start_feed(k, windows[k], 0, 6, channels[k]);
  end
  wait_feeds();
  wait_done(20000.0);

  // Independent spacing and lane phases
  for (int k = 0; k < STREAMS; k++) begin
    lane_shift[k] = random_real(0.0, 6.0);
    symbol_lengths(lengths, 7, 1);
    bursts[k] = make_burst(lengths, '{channels[k]}, k, 1, 1);
  end
  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
  for (int k = 0; k < STREAMS; k++) begin
    start_feed(k, windows[k], 0, 6, channels[k]);
  end
  wait_feeds();
  wait_done(20000.0);

  check_counters();
  check_no_overflow();
endtask

// BACKPRESSURE
task automatic run_backpressure();
  automatic int lengths[$];
  automatic ChannelSet channels[STREAMS];
  automatic LaneBurst bursts[STREAMS];
  automatic RxWindow windows[STREAMS];
  automatic bit [31:0] status;

  start_up();
  for (int k = 0; k < STREAMS; k++) begin
    if (k != 0) set_ctrl(k, k - 1);
    channels[k] = Stimulus::make_channel(k + 1, ctrl_value[k] & 3);
    load_channel(k, channels[k]);
  end
  spec_ready_percent = 70;
  blank_ready_percent = 75;

  for (int k = 0; k < STREAMS; k++) begin
    symbol_lengths(lengths, 8, 0);
    bursts[k] = make_burst(lengths, '{channels[k]}, ctrl_value[k] & 3, 2, 1);
  end
  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
  for (int k = 0; k < STREAMS; k++) begin
    start_feed(k, windows[k], 0, 7, channels[k]);
  end

  // Spectrum held off in mid-burst
  wait_launched(bursts[0], bursts[0].windows[3]);
  spec_hold_until = $realtime + 300 * period_ns;

  // Blanked output held off across the end of the receive window until every spectrum packet has left, so that
  // TLAST falls on a filler and the buffered beats are all that keeps a partition busy when the hold ends
  wait_launched(bursts[0], bursts[0].size() - 40);
  blank_hold_until = $realtime + 1.0e6;
  wait_feeds();
  for (int k = 0; k < STREAMS; k++) wait_stream_done(k, 30000.0);
  wait_cycles(200);
  blank_hold_until = $realtime;
  wait_done(30000.0);

  for (int k = 0; k < STREAMS; k++)
    if (fillers[k] == 0) fail($sformatf("stream %0d: no filler beat although the blanked output was held off", k));
  if (filler_lasts[0] + filler_lasts[1] + filler_lasts[2] + filler_lasts[3] == 0)
    fail("no filler beat carried TLAST");
  for (int k = 0; k < STREAMS; k++) begin
    reg_read_word(stream_reg(k, STATUS), status);
    if (status[8]) fail($sformatf("stream %0d: LOST set after a hold-off of fewer than 255 samples", k));
  end
  spec_ready_percent = 100;
  blank_ready_percent = 100;
  check_counters();
  check_no_overflow();

  // A hold of 340 samples on stream 0, long enough to owe 255 fillers and then lose samples. LOST cleared while
  // samples are still being lost must set again.
  symbol_lengths(lengths, 7, 0);
  bursts[0] = make_burst(lengths, '{channels[0]}, 3, 2, 1);
  windows[0] = launch(0, bursts[0]);
  windows[0].lossy = 1;
  wait_launched(bursts[0], 100);
  blank_hold_until = $realtime + 340 * 4.0 * 12.5;
  wait_launched(bursts[0], 395);
  reg_write_word(stream_reg(0, STATUS), 32'h100);
  wait_launched(bursts[0], 415);
  reg_read_word(stream_reg(0, STATUS), status);
  if (!status[8]) fail("stream 0: LOST clear although samples were lost after the write");
  wait_done(30000.0);
  reg_read_word(stream_reg(0, STATUS), status);
  if (!status[8]) fail("stream 0: LOST clear after the loss");
  reg_write_word(stream_reg(0, STATUS), 32'h100);
  reg_expect(stream_reg(0, STATUS), 32'h0, "STATUS[0] after clearing LOST");
  check_counters();
endtask

// CHANNEL SETS
task automatic run_channel();
  automatic int lengths[$];
  automatic ChannelSet sets[6];
  automatic ChannelSet background;
  automatic LaneBurst burst;
  automatic RxWindow window;
  automatic LaneBurst other_burst;
  automatic RxWindow other_window;
  automatic Position early;
  automatic int ready;
  automatic bit [31:0] value;

  start_up();
  for (int i = 1; i <= 5; i++) sets[i] = Stimulus::make_channel(i, 3);
  set_ctrl(2, 1);
  background = Stimulus::make_channel(40, 1);
  load_channel(2, background);

  // Unrelated traffic on stream 2 throughout
  symbol_lengths(lengths, 24, 0);
  other_burst = make_burst(lengths, '{background}, 1, 4, 2);
  other_window = launch(2, other_burst);
  start_feed(2, other_window, 0, 23, background, 32, 0);

  // First set
  load_channel(0, sets[1]);
  symbol_lengths(lengths, 3, 0);
  burst = make_burst(lengths, '{sets[1]}, 3, 1, 0);
  window = launch(0, burst);
  feed_positions(0, window, 0, 2, sets[1]);
  wait_stream_done(0, 20000.0);

  // New set across a gap, then a set sent while a window is in flight
  load_channel(0, sets[2]);
  symbol_lengths(lengths, 4, 0);
  burst = make_burst(lengths, '{sets[2]}, 3, 1, 1);
  window = launch(0, burst);
  start_feed(0, window, 0, 3, sets[2]);
  wait_launched(burst, burst.windows[1] + 64);
  wait_cycles(450);
  send_channel(0, sets[3]);
  set_dropped_expected[0]++;
  wait_feeds();
  wait_stream_done(0, 20000.0);
  while (blank_expect[0].size() > 0) wait_cycles(10);
  reg_expect(stream_reg(0, LOADED_SET), 32'h100 | 2, "LOADED_SET[0] after a discarded set");

  // Position sent before its set: the window waits for the set, then runs
  symbol_lengths(lengths, 3, 0);
  burst = make_burst(lengths, '{sets[4]}, 3, 1, 0);
  window = launch(0, burst);
  wait_launched(burst, burst.windows[0] + 8);
  early = send_position(0, burst.windows[0], window, sets[4], 4, RUN);
  wait_launched(burst, burst.windows[0] + 64 + 24);
  load_channel(0, sets[4]);
  feed_positions(0, window, 1, 2, sets[4]);
  wait_stream_done(0, 20000.0);

  // Set sent ahead of an older position: the older window waits for its lost set until it is stale
  symbol_lengths(lengths, 3, 0);
  burst = make_burst(lengths, '{sets[4], sets[5]}, 3, 1, 0);
  while (blank_expect[0].size() > 0) wait_cycles(10);
  window = launch(0, burst);
  wait_launched(burst, burst.windows[0] + 8);
  void'(send_position(0, burst.windows[0], window, sets[4], 4, DROP));
  win_dropped_expected[0]++;
  load_channel(0, sets[5]);
  feed_positions(0, window, 1, 2, sets[5]);
  wait_stream_done(0, 20000.0);

  wait_done(60000.0);
  reg_expect(stream_reg(0, LOADED_SET), 32'h100 | 5, "LOADED_SET[0]");
  reg_expect(stream_reg(2, LOADED_SET), 32'h100 | 40, "LOADED_SET[2]");
  check_counters();

  // Valid reads 0 while a set is written, and stays 0 after a set that runs past its 64th word
  send_channel(0, sets[1]);
  while (ctl_queue[0].size() > POINTS - 8) wait_cycles(1);
  reg_read_word(stream_reg(0, LOADED_SET), value);
  if (value[8]) fail($sformatf("LOADED_SET[0] reads 0x%08h while a set is written, expected valid clear", value));
  while (ctl_queue[0].size() > 0) wait_cycles(1);
  wait_cycles(20);
  reg_expect(stream_reg(0, LOADED_SET), 32'h100 | 1, "LOADED_SET[0] after a whole set");
  ctl_push(0, 64'(2), 2'd1, 1'b0);
  for (int k = 0; k < POINTS + 2; k++) ctl_push(0, sets[2].word(k % POINTS), 2'd2, k == POINTS + 1);
  while (ctl_queue[0].size() > 0) wait_cycles(1);
  wait_cycles(20);
  reg_read_word(stream_reg(0, LOADED_SET), value);
  if (value[8]) fail($sformatf("LOADED_SET[0] reads 0x%08h after a long set, expected valid clear", value));
  reg_read_word(stream_reg(0, CTL_ERRORS), value);
  if (value < ctl_errors_expected[0] + 1)
    fail($sformatf("CTL_ERRORS[0] reads %0d after a long set, expected at least %0d", value,
                   ctl_errors_expected[0] + 1));
  ctl_errors_expected[0] = value;
  check_counters();
endtask

// DROPS
// Both parts fill the queue. The stale position sent out of order behind seven waiting windows passes through
// every place in the queue right behind a fresh entry, and the window end meets an entry at every place.
task automatic stale_then_incomplete(int stream, ChannelSet channel);
  automatic int lengths[$];
  automatic LaneBurst burst;
  automatic RxWindow window;

  symbol_lengths(lengths, 12, 0);
  burst = make_burst(lengths, '{channel}, 3, 2, 1);
  window = launch(stream, burst);
  wait_launched(burst, burst.windows[0] + 150);
  for (int s = 2; s <= 8; s++) void'(send_position(stream, burst.windows[s], window, channel, channel.number, RUN));
  void'(send_position(stream, burst.windows[0], window, channel, channel.number, DROP));
  win_dropped_expected[stream]++;

  wait_launched(burst, burst.size() - 30);
  for (int j = 0; j < 8; j++)
    void'(send_position(stream, burst.size() - 40 + 3 * j, window, channel, channel.number, DROP));
  win_dropped_expected[stream] += 8;
  wait_stream_done(stream, 20000.0);
endtask

// Seven complete positions wait at every place but the last for a set that is loaded only after the next receive
// window has ended. That window ends short of their p+64, and none of them may be taken for incomplete.
task automatic wait_across_windows(ChannelSet loaded_set);
  automatic int lengths[$];
  automatic ChannelSet waiting_set = Stimulus::make_channel(17, 3);
  automatic LaneBurst first, second;
  automatic RxWindow first_window, second_window;

  while (blank_expect[0].size() > 0) wait_cycles(10);
  wait_cycles(20);
  symbol_lengths(lengths, 2, 0);
  first = make_burst(lengths, '{loaded_set}, 3, 2, 0);
  first_window = launch(0, first);
  void'(send_position(0, first.windows[0], first_window, loaded_set, loaded_set.number, RUN));
  for (int j = 0; j < 7; j++)
    void'(send_position(0, first.size() - POINTS - 4 * j, first_window, waiting_set, waiting_set.number, RUN));

  // Next window queued behind them
  while (blank_expect[0].size() > 0) wait_cycles(10);
  wait_cycles(20);
  symbol_lengths(lengths, 1, 0);
  second = make_burst(lengths, '{waiting_set}, 3, 1, 0);
  second_window = expect_window(0, second);
  void'(send_position(0, second.windows[0], second_window, waiting_set, waiting_set.number, RUN));
  wait_cycles(20);
  for (int n = 0; n < second.size(); n++) begin
    automatic LaneWord word = new;
    word.burst = second;
    word.data = {12'(second.sample_q[n]), 12'(second.sample_i[n])};
    lane_feed[0].push_back(word);
  end
  while (blank_expect[0].size() > 0) wait_cycles(10);
  while (spec_expect[0].size() > 8 || spec_current[0] != null) wait_cycles(10);
  wait_cycles(20);

  load_channel(0, waiting_set);
  wait_stream_done(0, 60000.0);
endtask

// A window of one receive window waits at the head for its set while stale positions of the next receive window
// fill every other place of the queue. The set is loaded after a short third receive window has restarted the sample
// count, when none of them would read as stale any more, so each must have been marked where it waited. The eight
// windows also fill the output order while the first is still being computed.
task automatic stale_behind_waiting();
  automatic int lengths[$];
  automatic ChannelSet waiting_set = Stimulus::make_channel(19, 3);
  automatic LaneBurst first, second, third;
  automatic RxWindow first_window, second_window, third_window;

  // Complete window near the end of the first receive window
  while (blank_expect[0].size() > 0) wait_cycles(10);
  wait_cycles(20);
  lengths = '{70, 70};
  first = make_burst(lengths, '{waiting_set}, 3, 0, 0);
  first_window = launch(0, first);
  void'(send_position(0, first.windows[1], first_window, waiting_set, waiting_set.number, RUN));

  // Seven positions, stale on arrival in the second receive window
  while (blank_expect[0].size() > 0) wait_cycles(10);
  wait_cycles(20);
  lengths = '{62, 62};
  second = make_burst(lengths, '{waiting_set}, 3, 0, 0);
  second_window = launch(0, second);
  wait_launched(second, 128);
  for (int j = 0; j < 7; j++)
    void'(send_position(0, 2 * j, second_window, waiting_set, waiting_set.number, DROP));
  win_dropped_expected[0] += 7;

  // Third receive window of 16 samples, then the set
  while (blank_expect[0].size() > 0) wait_cycles(10);
  wait_cycles(20);
  lengths.delete();
  third = make_burst(lengths, '{waiting_set}, 3, 0, 0);
  third_window = launch(0, third);
  while (blank_expect[0].size() > 0) wait_cycles(10);
  load_channel(0, waiting_set);
  wait_stream_done(0, 60000.0);
endtask

task automatic run_drops();
  automatic int lengths[$];
  automatic ChannelSet channels[STREAMS];
  automatic ChannelSet channel;
  automatic LaneBurst burst;
  automatic RxWindow window;
  automatic ChannelSet broken;

  start_up();
  for (int k = 0; k < STREAMS; k++) begin
    channels[k] = Stimulus::make_channel(3 + 6 * k, 3);
    load_channel(k, channels[k]);
  end
  channel = channels[1];

  fork
    stale_then_incomplete(0, channels[0]);
    stale_then_incomplete(1, channels[1]);
    stale_then_incomplete(2, channels[2]);
    stale_then_incomplete(3, channels[3]);
  join

  // Nine positions sent while no receive window is open: the ninth is lost
  while (blank_expect[1].size() > 0) wait_cycles(10);
  #(2000.0);
  symbol_lengths(lengths, 9, 0);
  burst = make_burst(lengths, '{channel}, 3, 2, 0);
  window = expect_window(1, burst);
  for (int s = 0; s < 9; s++)
    void'(send_position(1, burst.windows[s], window, channel, channel.number, RUN, s == 8));
  ctl_errors_expected[1]++;
  while (ctl_queue[1].size() > 0) wait_cycles(1);
  wait_cycles(20);
  for (int n = 0; n < burst.size(); n++) begin
    automatic LaneWord word = new;
    word.burst = burst;
    word.data = {12'(burst.sample_q[n]), 12'(burst.sample_i[n])};
    lane_feed[1].push_back(word);
  end
  wait_stream_done(1, 60000.0);

  // Reserved beat type and a set with a misplaced TLAST
  ctl_push(1, 64'h0123_4567_89ab_cdef, 2'd3, 1'b1);
  ctl_errors_expected[1]++;
  broken = Stimulus::make_channel(11, 3);
  send_channel(1, broken, 63);
  ctl_errors_expected[1]++;
  while (ctl_queue[1].size() > 0) wait_cycles(1);
  wait_cycles(20);
  reg_expect(stream_reg(1, LOADED_SET), 32'(11), "LOADED_SET[1] after a short set");

  // Channel words with no header, then a set that runs two words past its 64th. Each case counts at least one error.
  for (int k = 0; k < 3; k++) ctl_push(1, broken.word(k), 2'd2, k == 2);
  ctl_push(1, 64'(13), 2'd1, 1'b0);
  for (int k = 0; k < POINTS + 2; k++) ctl_push(1, broken.word(k % POINTS), 2'd2, k == POINTS + 1);
  while (ctl_queue[1].size() > 0) wait_cycles(1);
  wait_cycles(20);
  reg_expect(stream_reg(1, LOADED_SET), 32'(13), "LOADED_SET[1] after a long set");
  begin
    automatic bit [31:0] value;
    reg_read_word(stream_reg(1, CTL_ERRORS), value);
    if (value < ctl_errors_expected[1] + 2)
      fail($sformatf("CTL_ERRORS[1] reads %0d after two more malformed sets, expected at least %0d", value,
                     ctl_errors_expected[1] + 2));
    ctl_errors_expected[1] = value;
  end
  channel = Stimulus::make_channel(12, 3);
  load_channel(1, channel);
  while (ctl_queue[1].size() > 0) wait_cycles(1);
  wait_cycles(20);
  reg_expect(stream_reg(1, LOADED_SET), 32'h100 | 12, "LOADED_SET[1] after a good set");

  // Recovery
  while (blank_expect[1].size() > 0) wait_cycles(10);
  symbol_lengths(lengths, 2, 0);
  burst = make_burst(lengths, '{channel}, 3, 1, 0);
  window = launch(1, burst);
  feed_positions(1, window, 0, 1, channel);
  wait_done(60000.0);
  wait_across_windows(channels[0]);
  wait_done(60000.0);
  stale_behind_waiting();
  wait_done(60000.0);
  check_counters();
  check_no_overflow();
endtask

// LANE SOFT RESET
// The lane keeps sending through its own soft reset, so a new receive window opens in mid-burst.
task automatic soft_reset_mid_window(input int lane, input LaneBurst burst, input RxWindow window,
                                     input ChannelSet channel, input int at, output RxWindow after);
  automatic bit [31:0] value;
  automatic int polls = 0;

  wait_launched(burst, at);
  feed_epoch[lane]++;
  window.truncatable = 1;
  for (int i = 0; i < spec_expect[lane].size(); i++) spec_expect[lane][i].outcome = EITHER;
  after = expect_window(lane, burst);
  after.base_known = 0;
  after.base_low = burst.launched() - 2;
  reg_write_word(REG_LANE_RESET, 32'(1 << lane));
  after.base_high = burst.launched() + 40;

  do begin
    reg_read_word(REG_LANE_RESET, value);
    polls++;
  end while (value[lane] && polls < 50);
  if (value[lane]) fail($sformatf("LANE_RESET bit %0d still set after 50 reads", lane));
  reg_expect(REG_ID, ID_VALUE, "ID right after a lane soft reset");

  while (!after.base_known && $realtime < burst.launch_ns[0] + 100000.0) wait_cycles(4);
  if (!after.base_known) fail($sformatf("stream %0d: no receive window after the lane soft reset", lane));
  start_feed(lane, after, 0, burst.windows.size() - 1, channel);
endtask

// The lane stops sending while the request goes out and before its own idle timer runs out, so that only the
// marker of the soft reset can end the receive window.
task automatic soft_reset_last_words(int lane, LaneBurst burst, RxWindow window, int at);
  automatic bit [31:0] value;
  automatic int polls = 0;

  wait_launched(burst, at);
  feed_epoch[lane]++;
  window.truncatable = 1;
  for (int i = 0; i < spec_expect[lane].size(); i++) spec_expect[lane][i].outcome = EITHER;
  fork
    begin
      #(40.0);
      lane_feed[lane].delete();
    end
  join_none
  reg_sync_host = 1;
  @(posedge core_clk);
  #(0.2);
  reg_access(1'b1, REG_LANE_RESET, 32'(1 << lane), value, 1);
  reg_sync_host = 0;

  do begin
    reg_read_word(REG_LANE_RESET, value);
    polls++;
  end while (value[lane] && polls < 50);
  if (value[lane]) fail($sformatf("LANE_RESET bit %0d still set after 50 reads", lane));
endtask

task automatic run_lane_reset();
  automatic int lengths[$];
  automatic ChannelSet channels[STREAMS];
  automatic LaneBurst bursts[STREAMS];
  automatic RxWindow windows[STREAMS];
  automatic RxWindow after[STREAMS];
  automatic bit [31:0] value;

  start_up();
  for (int k = 0; k < STREAMS; k++) begin
    channels[k] = Stimulus::make_channel(k + 1, 3);
    load_channel(k, channels[k]);
    symbol_lengths(lengths, 8, 0);
    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 2, 1);
  end
  for (int k = 0; k < STREAMS; k++)
    windows[k] = (k == 3) ? launch(k, bursts[k], '{100, 230, 420}) : launch(k, bursts[k]);
  align_expected[3] = 3;
  for (int k = 0; k < STREAMS; k++) begin
    start_feed(k, windows[k], 0, 7, channels[k]);
  end

  // Every lane reset once in mid-window, at different points of its burst
  soft_reset_mid_window(0, bursts[0], windows[0], channels[0], bursts[0].windows[1] + 30, after[0]);
  soft_reset_mid_window(2, bursts[2], windows[2], channels[2], bursts[2].windows[2] + 40, after[2]);
  soft_reset_mid_window(1, bursts[1], windows[1], channels[1], bursts[1].windows[4] + 20, after[1]);
  soft_reset_mid_window(3, bursts[3], windows[3], channels[3], bursts[3].windows[6] + 10, after[3]);

  // Then again near the end of each burst, with the lane falling silent
  for (int k = 0; k < STREAMS; k++) soft_reset_last_words(k, bursts[k], after[k], bursts[k].size() - 96 + 20 * k);
  wait_feeds();
  wait_done(30000.0);
  for (int k = 0; k < STREAMS; k++) begin
    if (windows[k].length >= bursts[k].size())
      fail($sformatf("stream %0d: the lane soft reset did not close the receive window", k));
    win_dropped_expected[k] = drops_seen[k];
  end
  check_counters();
  check_no_overflow();

  // Lane FIFO overflow on every lane with the core clock stopped while the lanes send
  for (int k = 0; k < STREAMS; k++) begin
    symbol_lengths(lengths, 2, 0);
    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 0, 0);
    windows[k] = launch(k, bursts[k]);
    windows[k].gapped = 1;
    windows[k].length_known = 0;
    pulses_known[k] = 0;
  end
  for (int k = 0; k < STREAMS; k++) wait_launched(bursts[k], 60);
  core_hold = 1;
  #(1200.0);
  core_hold = 0;
  wait_done(20000.0);
  for (int k = 0; k < STREAMS; k++) begin
    reg_read_word(REG_LANE_OVERFLOW + k, value);
    if (value == 0) fail($sformatf("LANE_OVERFLOW[%0d] did not count while the core clock was stopped", k));
    else if (windows[k].length != bursts[k].size() - value)
      fail($sformatf("lane %0d lost %0d words but LANE_OVERFLOW[%0d] reads %0d", k,
                     bursts[k].size() - windows[k].length, k, value));
    reg_write_word(REG_LANE_OVERFLOW + k, 32'hffff_ffff);
    reg_expect(REG_LANE_OVERFLOW + k, 0, $sformatf("LANE_OVERFLOW[%0d] after a write", k));
  end
  reg_write_word(REG_LANE_ALIGN_ERR + 3, 32'h0);
  reg_expect(REG_LANE_ALIGN_ERR + 3, 0, "LANE_ALIGN_ERR[3] after a write");
endtask

// RESETS
task automatic reset_then_access(real length_ns, bit [7:0] addr, bit [31:0] expected, string what);
  automatic bit [31:0] value;
  reset_pulse(length_ns);
  @(posedge core_clk);
  #(0.2);
  reg_access(1'b0, addr, '0, value, 1);
  if (value !== expected)
    fail($sformatf("%s: register 0x%02h reads 0x%08h in the first access after reset, expected 0x%08h", what, addr,
                   value, expected));
endtask

task automatic restart_windows(ChannelSet channels[STREAMS]);
  for (int k = 0; k < STREAMS; k++) begin
    automatic int stream = k;
    automatic LaneBurst burst = active_burst[k];
    automatic RxWindow window;
    if (burst == null || burst.launched() >= burst.size() - 8) continue;
    window = expect_window(stream, burst);
    window.base_known = 0;
    window.base_low = burst.launched() - 1;
    window.base_high = burst.launched() + 4;
    start_feed(stream, window, 0, burst.windows.size() - 1, channels[stream]);
  end
endtask

task automatic run_resets();
  automatic int lengths[$];
  automatic ChannelSet channels[STREAMS];
  automatic LaneBurst bursts[STREAMS];
  automatic RxWindow windows[STREAMS];
  automatic real shortest = minimum_reset();

  // Shortest reset from whatever state the simulator starts in, timed from the first edge of the last clock
  clear_expectations();
  start_lanes(12.49, 12.51, 12.5);
  for (int k = 0; k < STREAMS; k++) channels[k] = Stimulus::make_channel(k + 1, 3);
  port_checks = 1;
  outputs_checked = 1;
  begin
    automatic real last_edge = 0.0;
    for (int k = 0; k < STREAMS; k++)
      if (lane_phase[k] + lane_period[k] / 4.0 > last_edge) last_edge = lane_phase[k] + lane_period[k] / 4.0;
    #(last_edge + shortest);
  end
  rst_n = 1'b1;
  @(posedge core_clk);
  #(0.2);
  begin
    automatic bit [31:0] value;
    reg_access(1'b0, REG_ID, '0, value, 1);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h in the first access after the first reset", value));
  end
  reg_expect(REG_LANE_STATUS, 0, "LANE_STATUS after the first reset");

  // Mid-traffic, with control beats held during the reset and taken after it. The resets fall in each core cycle
  // of a lane word, counted from the launch of its last beat, so that every step of its crossing meets one.
  for (int k = 0; k < STREAMS; k++) begin
    load_channel(k, channels[k]);
    symbol_lengths(lengths, 12, 0);
    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 2, 1);
  end
  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
  for (int k = 0; k < STREAMS; k++) begin
    start_feed(k, windows[k], 0, bursts[k].windows.size() - 1, channels[k]);
  end
  for (int offset = 0; offset < 7; offset++) begin
    automatic int word = bursts[0].windows[3] + 20 + 40 * offset;
    wait_launched(bursts[0], word);
    while ($realtime < bursts[0].launch_ns[word - 1] + offset * period_ns) #(0.1);
    assert_reset();
    for (int k = 0; k < STREAMS; k++) load_channel(k, channels[k]);
    #(shortest);
    rst_n = 1'b1;
    restart_windows(channels);
    @(posedge core_clk);
    #(0.2);
    begin
      automatic bit [31:0] value;
      reg_access(1'b0, stream_reg(offset % STREAMS, CTRL), '0, value, 1);
      if (value !== 3)
        fail($sformatf("CTRL[%0d] reads 0x%08h in the first access after reset", offset % STREAMS, value));
    end
  end
  wait_feeds();
  wait_done(40000.0);
  check_counters();

  // Reset at its shortest length in each cycle of a lane soft reset handshake
  for (int delay = 0; delay < 12; delay++) begin
    reg_write_word(REG_LANE_RESET, 32'hf);
    wait_cycles(delay);
    #(random_real(0.0, period_ns));
    reset_then_access(shortest, REG_LANE_RESET, 0, $sformatf("reset %0d cycles after a lane soft reset", delay));
    reg_expect(REG_LANE_STATUS, 0, "LANE_STATUS after reset");
  end

  // Reset in each cycle of a register write. A request still raised when the reset ends is performed after it.
  reg_sync_host = 1;
  for (int delay = 0; delay < 14; delay++) begin
    automatic int stream = delay % STREAMS;
    automatic bit [31:0] value = 32'h0100 * delay + 32'h21;
    automatic bit [31:0] expected;
    @(posedge core_clk);
    #(0.2);
    fork
      begin
        automatic bit [31:0] unused;
        reg_access(1'b1, stream_reg(stream, DETECT), value, unused, 1);
      end
    join_none
    wait_cycles(delay);
    #(0.3);
    assert_reset();
    #(shortest);
    expected = reg_req ? value : 32'h1830;
    rst_n = 1'b1;
    while (reg_busy) wait_cycles(1);
    reg_expect(stream_reg(stream, DETECT), expected, $sformatf("DETECT after a reset %0d cycles into its write", delay));
  end
  reg_sync_host = 0;
  for (int k = 0; k < STREAMS; k++) reg_write_word(stream_reg(k, DETECT), 32'h1830);

  // Traffic after all of it
  for (int k = 0; k < STREAMS; k++) begin
    load_channel(k, channels[k]);
    symbol_lengths(lengths, 3, 0);
    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 1, 1);
  end
  for (int k = 0; k < STREAMS; k++) windows[k] = launch(k, bursts[k]);
  for (int k = 0; k < STREAMS; k++) begin
    start_feed(k, windows[k], 0, 2, channels[k]);
  end
  wait_feeds();
  wait_done(30000.0);
  check_counters();
  check_no_overflow();
endtask

// REGISTERS
function automatic bit [31:0] reset_value(bit [7:0] addr);
  if (addr == REG_ID) return ID_VALUE;
  if (addr >= 8'h80 && addr[4:0] == CTRL) return 32'h3;
  if (addr >= 8'h80 && addr[4:0] == DETECT) return 32'h1830;
  return 32'h0;
endfunction

function automatic bit [31:0] writable(bit [7:0] addr);
  if (addr >= 8'h80 && addr[4:0] == CTRL) return 32'h7;
  if (addr >= 8'h80 && addr[4:0] == DETECT) return 32'hffff;
  return 32'h0;
endfunction

task automatic clear_sweep();
  automatic int values[$];
  automatic bit [31:0] value;
  automatic int train = 8;
  automatic bit ok = 1;

  // A train of reserved beats increments CTL_ERRORS once a cycle while a clear lands at each offset.
  for (int offset = -12; offset <= 20; offset++) begin
    repeat (5) ctl_push(0, 64'h0, 2'd3, 1'b1);
    while (!ctl_idle()) wait_cycles(1);
    wait_cycles(20);
    reg_sync_host = 1;
    @(posedge core_clk);
    #(0.2);
    if (offset < 0) begin
      fork
        begin
          automatic bit [31:0] unused;
          reg_access(1'b1, stream_reg(0, CTL_ERRORS), 32'h0, unused, 1);
        end
      join_none
      wait_cycles(-offset);
      #(0.2);
      repeat (train) ctl_push(0, 64'h0, 2'd3, 1'b1);
      while (reg_busy) wait_cycles(1);
    end else begin
      repeat (train) ctl_push(0, 64'h0, 2'd3, 1'b1);
      wait_cycles(offset);
      #(0.2);
      reg_access(1'b1, stream_reg(0, CTL_ERRORS), 32'h0, value, 1);
    end
    reg_sync_host = 0;
    while (!ctl_idle()) wait_cycles(1);
    wait_cycles(30);
    reg_read_word(stream_reg(0, CTL_ERRORS), value);
    values.push_back(value);
  end
  ctl_errors_expected[0] = values[values.size() - 1];

  if (values[0] != train || values[values.size() - 1] != 0) ok = 0;
  for (int i = 1; i < values.size(); i++)
    if (values[i] > values[i - 1] || values[i - 1] - values[i] > 1) ok = 0;
  if (!ok) begin
    foreach (values[i]) $display("clear at offset %0d: CTL_ERRORS[0] = %0d", i - 12, values[i]);
    fail("CTL_ERRORS does not follow a write-clear that meets an increment");
  end
endtask

task automatic run_registers();
  automatic bit [31:0] value;
  automatic int lengths[$];
  automatic ChannelSet channels[STREAMS];
  automatic LaneBurst bursts[STREAMS];
  automatic RxWindow windows[STREAMS];
  automatic int polls;

  start_up();

  // Reset values at every address
  for (int a = 0; a < 256; a++)
    reg_expect(8'(a), reset_value(8'(a)), "reset value");

  // Ones everywhere but LANE_RESET, then random values in the writable fields
  for (int a = 0; a < 256; a++)
    if (a != REG_LANE_RESET) reg_write_word(8'(a), 32'hffff_ffff);
  for (int a = 0; a < 256; a++)
    reg_expect(8'(a), (a == REG_ID) ? ID_VALUE : writable(8'(a)), "after writing ones");
  for (int k = 0; k < STREAMS; k++) begin
    automatic bit [31:0] random = $urandom();
    reg_write_word(stream_reg(k, CTRL), random);
    reg_expect(stream_reg(k, CTRL), random & 7, "CTRL");
    random = $urandom();
    reg_write_word(stream_reg(k, DETECT), random);
    reg_expect(stream_reg(k, DETECT), random & 'hffff, "DETECT");
    reg_write_word(stream_reg(k, CTRL), 3);
    reg_write_word(stream_reg(k, DETECT), 'h1830);
  end

  // Lane soft reset set by a one and cleared by the handshake
  reg_write_word(REG_LANE_RESET, 32'h0);
  reg_expect(REG_LANE_RESET, 0, "LANE_RESET after writing zero");
  reg_write_word(REG_LANE_RESET, 32'hffff_fff5);
  polls = 0;
  do begin
    reg_read_word(REG_LANE_RESET, value);
    polls++;
  end while (value != 0 && polls < 50);
  if (value != 0) fail($sformatf("LANE_RESET reads 0x%08h after 50 reads", value));
  reg_expect(REG_LANE_STATUS, 0, "LANE_STATUS after lane soft resets");

  // Counters made to count on every stream and lane, with a long train of cut words ahead of each burst
  for (int k = 0; k < STREAMS; k++) begin
    repeat (k + 1) ctl_push(k, 64'h0, 2'd3, 1'b1);
    ctl_errors_expected[k] = k + 1;
    channels[k] = Stimulus::make_channel('h5a + k, 3);
    load_channel(k, channels[k]);
    symbol_lengths(lengths, 4, 0);
    bursts[k] = make_burst(lengths, '{channels[k]}, 3, 3, 1);
  end
  for (int k = 0; k < STREAMS; k++) begin
    push_cuts(k, 70 + 20 * k);
    windows[k] = launch(k, bursts[k], '{50, 150, 250});
    align_expected[k] = 73 + 20 * k;
  end

  // A stale position with a fresh one right behind it
  for (int k = 0; k < STREAMS; k++) begin
    wait_launched(bursts[k], bursts[k].windows[0] + 150);
    void'(send_position(k, bursts[k].windows[0], windows[k], channels[k], channels[k].number, DROP));
    void'(send_position(k, bursts[k].windows[2], windows[k], channels[k], channels[k].number, RUN));
    win_dropped_expected[k]++;
  end
  for (int k = 0; k < STREAMS; k++) begin
    reg_read_word(stream_reg(k, STATUS), value);
    if (value[0] !== 1'b1 || value[8] !== 1'b0)
      fail($sformatf("STATUS[%0d] reads 0x%08h in a receive window, expected bit 0 set and LOST clear", k, value));
  end
  reg_expect(REG_LANE_STATUS, 32'hf, "LANE_STATUS in a receive window");

  // A set sent while each stream has a window in flight
  for (int k = 0; k < STREAMS; k++) wait_launched(bursts[k], bursts[k].windows[2] + 72);
  wait_cycles(300);
  for (int k = 0; k < STREAMS; k++) begin
    send_channel(k, Stimulus::make_channel(7, 3));
    set_dropped_expected[k]++;
  end
  wait_launched(bursts[0], bursts[0].windows[3]);
  blank_hold_until = $realtime + 1500.0;
  wait_done(20000.0);
  for (int k = 0; k < STREAMS; k++) begin
    if (fillers[k] == 0) fail($sformatf("stream %0d: no filler beat although the blanked output was held off", k));
    reg_expect(stream_reg(k, LOADED_SET), 32'h100 | ('h5a + k), $sformatf("LOADED_SET[%0d]", k));
  end
  check_counters();

  // Every counter clears on a write
  for (int k = 0; k < STREAMS; k++)
    for (int offset = WIN_DROPPED; offset <= CTL_ERRORS; offset++) begin
      reg_write_word(stream_reg(k, offset), $urandom());
      reg_expect(stream_reg(k, offset), 0, "counter after a write");
    end
  for (int k = 0; k < STREAMS; k++) begin
    reg_write_word(REG_LANE_ALIGN_ERR + k, $urandom());
    reg_expect(REG_LANE_ALIGN_ERR + k, 0, "LANE_ALIGN_ERR after a write");
  end
  clear_expectations();

  // Write-clear against an increment in the same cycle
  clear_sweep();
  check_counters();

  // Saturation, from 65,600 cut words of one lane cycle on lane 0 and as many reserved beats on stream 2. A burst
  // follows the cut words, because the last of them would otherwise complete on idle data.
  push_cuts(0, 65600, 1);
  symbol_lengths(lengths, 1, 0);
  bursts[0] = make_burst(lengths, '{channels[0]}, 3, 0, 0);
  windows[0] = launch(0, bursts[0]);
  repeat (65600) ctl_push(2, 64'h0, 2'd3, 1'b1);
  while (!ctl_idle() || lane_feed[0].size() > 0) wait_cycles(100);
  wait_done(20000.0);
  reg_expect(REG_LANE_ALIGN_ERR, 32'hffff, "LANE_ALIGN_ERR[0] after 65,600 errors");
  reg_expect(stream_reg(2, CTL_ERRORS), 32'hffff, "CTL_ERRORS[2] after 65,600 reserved beats");
  reg_write_word(REG_LANE_ALIGN_ERR, 32'h0);
  reg_write_word(stream_reg(2, CTL_ERRORS), 32'h0);
  check_counters();
endtask

// SCAN MODE
// With scan_mode high every domain runs on scan_clk and rst_n bypasses the reset synchronizers, so each domain must
// act on the first scan_clk edge after rst_n rises, not on the third. The control port shows it for the core domain,
// and a frame mark at lane 0's first falling edge, which counts as an alignment error, for the lane domain.
task automatic scan_edge(bit fall_mark = 0);
  #(SCAN_PERIOD_NS / 4.0);
  lane[0].frame = 1'b0;
  #(SCAN_PERIOD_NS / 4.0);
  scan_clk = 1'b1;
  #(SCAN_PERIOD_NS / 4.0);
  lane[0].frame = fall_mark;
  #(SCAN_PERIOD_NS / 4.0);
  scan_clk = 1'b0;
endtask

task automatic run_scan();
  automatic int edges = 0;

  clear_expectations();
  scan_mode = 1'b1;
  rst_n = 1'b0;
  repeat (4) scan_edge();
  port_checks = 1;

  // rst_n rises halfway through a low phase, so scan_clk keeps its period.
  #(SCAN_PERIOD_NS / 4.0);
  rst_n = 1'b1;
  #(SCAN_PERIOD_NS / 4.0);
  if (s_axis_tready !== 1'b0) fail("s_axis_tready rose in scan mode before any scan_clk edge");
  scan_clk = 1'b1;
  #(SCAN_PERIOD_NS / 4.0);
  lane[0].frame = 1'b1;
  #(SCAN_PERIOD_NS / 4.0);
  scan_clk = 1'b0;
  edges = 1;
  while (s_axis_tready !== 1'b1 && edges < 6) begin
    scan_edge();
    edges++;
  end
  if (edges != 1)
    fail($sformatf("s_axis_tready rose %0d scan_clk edges after rst_n in scan mode, expected 1", edges));

  // The register block answers on scan_clk alone.
  fork
    forever scan_edge();
  join_none
  #(10 * SCAN_PERIOD_NS);
  reg_expect(REG_ID, ID_VALUE, "ID in scan mode");
  reg_expect(REG_LANE_ALIGN_ERR, 1, "LANE_ALIGN_ERR[0] after a frame mark at the first falling edge in scan mode");
  for (int k = 1; k < STREAMS; k++)
    reg_expect(REG_LANE_ALIGN_ERR + k, 0, $sformatf("LANE_ALIGN_ERR[%0d] in scan mode", k));
  reg_expect(stream_reg(1, DETECT), 32'h1830, "DETECT[1] in scan mode");
endtask
