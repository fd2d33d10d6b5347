// Unit testbench of the detector, blanker and control unit against direct formulas.
`timescale 1ns/10ps
module tb_frontend;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.571 clk = ~clk;

  int errors = 0;
  int seed = 1;

  // DUT WIRING
  logic        smp_valid = 1'b0;
  logic [23:0] smp_data = '0;
  logic [1:0]  smp_user = '0;
  logic [7:0]  thr_on, thr_off;
  logic        trail_en;
  logic [7:0]  trail_addr;
  logic [31:0] sample_rdata;
  logic        step_valid, step_sample, step_start, step_last, step_h;
  logic [23:0] step_data;
  logic        pulse_seen, receiving, detect_busy;
  logic [7:0]  rx_base;

  pbl_detect u_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_user     (smp_user),
    .thr_on       (thr_on),
    .thr_off      (thr_off),
    .trail_en     (trail_en),
    .trail_addr   (trail_addr),
    .trail_sample (sample_rdata[23:0]),
    .rx_base      (rx_base),
    .step_valid   (step_valid),
    .step_sample  (step_sample),
    .step_start   (step_start),
    .step_last    (step_last),
    .step_h       (step_h),
    .step_data    (step_data),
    .pulse        (pulse_seen),
    .window_open  (receiving),
    .busy         (detect_busy)
  );

  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        blank_valid, blank_ready, blank_last;
  logic [31:0] blank_data;
  logic        blk_valid, blk_last;
  logic        blk_ready = 1'b1;
  logic [31:0] blk_data;
  logic        rx_open, rx_start, rx_end;
  logic [15:0] n_written;
  logic        blank_dropped, blank_lost, blank_busy, bypass;

  pbl_blank u_blank (
    .clk         (clk),
    .rst_n       (rst_n),
    .bypass      (bypass),
    .step_valid  (step_valid),
    .step_sample (step_sample),
    .step_start  (step_start),
    .step_last   (step_last),
    .step_h      (step_h),
    .step_data   (step_data),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .blk_valid   (blank_valid),
    .blk_ready   (blank_ready),
    .blk_data    (blank_data),
    .blk_last    (blank_last),
    .rx_open     (rx_open),
    .rx_start    (rx_start),
    .rx_end      (rx_end),
    .n_written   (n_written),
    .rx_base     (rx_base),
    .dropped     (blank_dropped),
    .lost        (blank_lost),
    .busy        (blank_busy)
  );

  // The partition's pin slice holds the last two beats of the output buffer.
  pbl_skid_buffer #(.WIDTH(33)) u_blk_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (blank_valid),
    .in_ready  (blank_ready),
    .in_data   ({blank_last, blank_data}),
    .out_valid (blk_valid),
    .out_ready (blk_ready),
    .out_data  ({blk_last, blk_data})
  );

  pbl_sram_2p_256x32 u_sample_mem (
    .clk     (clk),
    .a_en    (trail_en || write_en),
    .a_we    (write_en),
    .a_addr  (write_en ? write_addr : trail_addr),
    .a_wdata (write_data),
    .a_rdata (sample_rdata),
    .b_en    (1'b0),
    .b_we    (1'b0),
    .b_addr  ('0),
    .b_wdata ('0),
    .b_rdata ()
  );

  logic        ctl_valid = 1'b0;
  logic [63:0] ctl_data = '0;
  logic        ctl_last = 1'b0;
  logic [1:0]  ctl_user = '0;
  logic        cfg_req = 1'b0, cfg_write = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_req_q = 1'b0, cfg_write_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        head_valid, head_ready, head_drop, head_pop;
  logic [15:0] head_p;
  logic [7:0]  head_tag, head_address;
  logic        head_overwritten;
  logic [2:0]  windows_in_flight = '0;
  logic [1:0]  modulation;
  logic        symbol_done = 1'b0;
  logic        chm_en;
  logic [5:0]  chm_addr;
  logic [63:0] chm_wdata;
  logic        ctl_busy;

  pbl_ctl u_ctl (
    .clk               (clk),
    .reg_clk           (clk),
    .rst_n             (rst_n),
    .clk_active        (1'b1),
    .ctl_valid         (ctl_valid),
    .ctl_data          (ctl_data),
    .ctl_last          (ctl_last),
    .ctl_user          (ctl_user),
    .cfg_req           (cfg_req_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .receiving         (receiving),
    .rx_open           (rx_open),
    .rx_start          (rx_start),
    .rx_end            (rx_end),
    .n_written         (n_written),
    .rx_base           (rx_base),
    .sma_write         (write_en),
    .sma_addr          (write_addr),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_drop         (head_drop),
    .head_p            (head_p),
    .head_tag          (head_tag),
    .head_address      (head_address),
    .head_overwritten  (head_overwritten),
    .head_pop          (head_pop),
    .windows_in_flight (windows_in_flight),
    .modulation        (modulation),
    .symbol_done       (symbol_done),
    .chm_en            (chm_en),
    .chm_addr          (chm_addr),
    .chm_wdata         (chm_wdata),
    .bypass            (bypass),
    .thr_on            (thr_on),
    .thr_off           (thr_off),
    .pulse_seen        (pulse_seen),
    .blank_dropped     (blank_dropped),
    .blank_lost        (blank_lost),
    .busy              (ctl_busy)
  );

  // The partition registers the register bus at its pins.
  always @(posedge clk) begin
    cfg_req_q   <= cfg_req;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Stimulus changes 1 ns after the rising edge, clear of every sampling edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // WINDOW QUEUE CONSUMER
  // Stands in for the reconstruction: takes the head at once when it is
  // ready or dropped, and keeps a started window in flight for a while.
  logic pop_enable = 1'b1;
  int   flight_cycles = 300;
  int   flight_left [$];

  assign head_pop = pop_enable && head_valid && (head_ready || head_drop);

  typedef struct packed {
    logic [7:0]  tag;
    logic        drop;
    logic [15:0] p;
    logic [15:0] written;
  } pop_record_t;

  pop_record_t pops [$];
  logic [15:0] written_before [2];

  // The queue flags follow n_written two cycles later, so a pop is judged
  // against the count of two cycles before it.
  always @(posedge clk) begin
    written_before[1] <= written_before[0];
    written_before[0] <= n_written;
  end

  always @(posedge clk) begin
    symbol_done <= 1'b0;
    if (rst_n) begin
      for (int k = 0; k < flight_left.size(); k++) flight_left[k]--;
      if (flight_left.size() != 0 && flight_left[0] <= 0) begin
        void'(flight_left.pop_front());
        symbol_done <= 1'b1;
      end
      if (head_pop) begin
        pops.push_back('{tag: head_tag, drop: head_drop, p: head_p, written: written_before[1]});
        if (!head_drop) flight_left.push_back(flight_cycles);
      end
      windows_in_flight <= 3'(flight_left.size());
    end
  end

  // MONITORS
  logic [32:0] beats [$];
  logic [69:0] channel_writes [$];
  int          write_index = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (blk_valid && blk_ready) beats.push_back({blk_last, blk_data});
      if (chm_en) begin
        channel_writes.push_back({chm_addr, chm_wdata});
        if (windows_in_flight != 0) fail("channel memory written while a window is in flight");
      end
      if (rx_start && n_written != 0) fail("n_written not 0 at rx_start");
      if (rx_start && !rx_open) fail("rx_open low at rx_start");
      if (rx_end && rx_open) fail("rx_open high at rx_end");
    end
  end

  // The write address runs on from the previous window's last sample, and
  // rx_base holds the address of the window's sample 0.
  logic [31:0] write_words [$];
  logic [7:0]  next_address = '0;
  logic [7:0]  window_base = '0;

  always @(posedge clk) begin
    if (rst_n && rx_start) begin
      write_index = 0;
      window_base = rx_base;
      if (rx_base != next_address) fail($sformatf("rx_base %0d, expected %0d", rx_base, next_address));
    end
    if (rst_n && write_en) begin
      write_words.push_back(write_data);
      if (n_written != 16'(write_index)) fail($sformatf("n_written %0d at write %0d", n_written, write_index));
      if (write_addr != 8'(window_base + write_index))
        fail($sformatf("write address %0d at write %0d of a window at %0d", write_addr, write_index, window_base));
      next_address = write_addr + 8'd1;
      write_index++;
    end
    if (rst_n && head_pop && !head_drop) begin
      if (head_address != 8'(window_base + head_p))
        fail($sformatf("tag %0d: head address %0d, expected %0d", head_tag, head_address, 8'(window_base + head_p)));
      if (head_overwritten) fail($sformatf("tag %0d: started overwritten", head_tag));
    end
  end

  // REFERENCE MODEL
  // Direct sums over the whole window, as the formulas are written.
  logic [23:0] window_x [$];
  logic [31:0] expect_words [$];
  logic [32:0] expect_beats [$];
  int          total_pulses = 0;

  function automatic longint power_of(input logic [23:0] x);
    int i_value = 32'($signed(x[11:0]));
    int q_value = 32'($signed(x[23:12]));
    return (i_value * i_value + q_value * q_value) >>> 8;
  endfunction

  function automatic void run_model(input logic [7:0] on, input logic [7:0] off, input bit no_blank);
    int count = window_x.size();
    longint power [] = new[count];
    bit h [] = new[count];
    expect_words.delete();
    expect_beats.delete();
    for (int n = 0; n < count; n++) power[n] = power_of(window_x[n]);
    for (int n = 0; n < count; n++) begin
      longint short_sum = 0, long_sum = 0;
      for (int m = n - 7; m <= n; m++) if (m >= 0) short_sum += power[m];
      for (int m = n - 63; m <= n; m++) if (m >= 0) long_sum += power[m];
      if (n < 63) h[n] = 0;
      else if (!h[n-1]) h[n] = 128 * short_sum > on * long_sum;
      else h[n] = 128 * short_sum > off * long_sum;
      if (h[n] && (n == 0 || !h[n-1])) total_pulses++;
    end
    for (int n = 0; n < count; n++) begin
      int distance = -1;
      int weight, gain;
      logic [11:0] blank_i, blank_q;
      for (int m = n - 7; m <= n + 7; m++) begin
        if (m >= 0 && m < count && h[m]) begin
          int gap = (m > n) ? m - n : n - m;
          if (distance < 0 || gap < distance) distance = gap;
        end
      end
      weight = (distance < 0 || no_blank) ? 15 : 2 * distance;
      gain = (weight == 15) ? 16 : weight;
      blank_i = 12'(($signed(window_x[n][11:0]) * gain + 8) >>> 4);
      blank_q = 12'(($signed(window_x[n][23:12]) * gain + 8) >>> 4);
      expect_words.push_back({3'd0, weight == 0, 4'(weight), window_x[n]});
      expect_beats.push_back({n == count - 1, 2'd0, 1'b0, weight == 0, 4'(weight), blank_q, blank_i});
    end
  endfunction

  // STIMULUS
  function automatic logic [23:0] noise_sample(input int amplitude);
    int i_value = $urandom_range(2 * amplitude) - amplitude;
    int q_value = $urandom_range(2 * amplitude) - amplitude;
    return {12'(q_value), 12'(i_value)};
  endfunction

  function automatic logic [23:0] pulse_sample();
    int i_value, q_value;
    if ($urandom_range(9) == 0) return {12'h800, 12'h800};
    i_value = $urandom_range(4095) - 2048;
    q_value = $urandom_range(4095) - 2048;
    return {12'(q_value), 12'(i_value)};
  endfunction

  function automatic void make_window(input int count, input int pulses);
    int amplitude = 20 + $urandom_range(300);
    window_x.delete();
    for (int n = 0; n < count; n++) window_x.push_back(noise_sample(amplitude));
    for (int k = 0; k < pulses && count > 0; k++) begin
      int start = $urandom_range(count - 1);
      int length = 1 + $urandom_range(11);
      for (int n = start; n < start + length && n < count; n++) window_x[n] = pulse_sample();
    end
  endfunction

  task automatic send_beat(input logic [23:0] data, input logic [1:0] user);
    smp_valid = 1'b1;
    smp_data  = data;
    smp_user  = user;
    step();
    smp_valid = 1'b0;
  endtask

  // Samples arrive one per 7 cycles on average, with the jitter of the lane
  // FIFO: spacing 5 to 9, sometimes two in a row.
  task automatic send_samples(input bit with_end);
    for (int n = 0; n < window_x.size(); n++) begin
      send_beat(window_x[n], {1'b0, n == 0});
      if ($urandom_range(15) == 0) continue;
      repeat (4 + $urandom_range(4)) step();
    end
    if (with_end) begin
      repeat (14 + $urandom_range(6)) step();
      send_beat('0, 2'b10);
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 20) begin
      step();
      quiet = (detect_busy || blank_busy) ? 0 : quiet + 1;
    end
  endtask

  // REGISTER ACCESS
  task automatic cfg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    step();
    cfg_req = 1'b0;
    if (cfg_ack) fail("cfg_ack one cycle after the request");
    step();
    if (!cfg_ack) fail($sformatf("no cfg_ack two cycles after request to 0x%0h", addr));
    value = cfg_rdata;
    if (write && cfg_rdata != 0) fail("cfg_rdata not 0 on a write");
    step();
    if (cfg_ack) fail("cfg_ack longer than one cycle");
  endtask

  task automatic cfg_write_reg(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, addr, data, ignored);
  endtask

  task automatic cfg_read(input logic [5:0] addr, output logic [31:0] value);
    cfg_access(1'b0, addr, '0, value);
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== want) fail($sformatf("%s: register 0x%0h reads 0x%0h, expected 0x%0h", what, addr, value, want));
  endtask

  // CONTROL BEATS
  task automatic send_control(input logic [1:0] kind, input logic [63:0] data, input bit last);
    ctl_valid = 1'b1;
    ctl_user  = kind;
    ctl_data  = data;
    ctl_last  = last;
    step();
    ctl_valid = 1'b0;
  endtask

  task automatic send_position(input int p, input int tag, input int set);
    send_control(2'd0, {32'd0, 8'(set), 8'(tag), 16'(p)}, 1'b1);
  endtask

  function automatic logic [63:0] channel_word(input int set, input int bin);
    return {8'(set), 8'(bin), 16'(set * 1000 + bin), 16'(bin * 7), 16'(bin + 3)};
  endfunction

  task automatic send_set(input int set, input int words, input int last_at);
    send_control(2'd1, 64'(set), 1'b0);
    for (int k = 0; k < words; k++) send_control(2'd2, channel_word(set, k), k == last_at);
  endtask

  // WINDOW CHECK
  int   total_fillers = 0;
  int   fillers_with_last = 0;
  int   windows_checked = 0;

  task automatic check_window(input string what, input bit allow_fillers);
    int fillers = 0;
    if (write_words.size() != expect_words.size())
      fail($sformatf("%s: %0d memory writes, expected %0d", what, write_words.size(), expect_words.size()));
    for (int n = 0; n < expect_words.size() && n < write_words.size(); n++) begin
      if (write_words[n] !== expect_words[n])
        fail($sformatf("%s: sample %0d memory word %h, expected %h", what, n, write_words[n], expect_words[n]));
    end
    if (beats.size() != expect_beats.size())
      fail($sformatf("%s: %0d blanked beats, expected %0d", what, beats.size(), expect_beats.size()));
    for (int n = 0; n < expect_beats.size() && n < beats.size(); n++) begin
      if (beats[n] === {expect_beats[n][32], 32'h3000_0000} && allow_fillers) begin
        fillers++;
        if (expect_beats[n][32]) fillers_with_last++;
      end
      else if (beats[n] !== expect_beats[n])
        fail($sformatf("%s: beat %0d is %h, expected %h", what, n, beats[n], expect_beats[n]));
    end
    total_fillers += fillers;
    windows_checked++;
    write_words.delete();
    beats.delete();
  endtask

  task automatic run_window(input string what, input int count, input int pulses, input bit no_blank,
                            input bit allow_fillers);
    make_window(count, pulses);
    run_model(thr_on, thr_off, no_blank);
    send_samples(1'b1);
    wait_idle();
    check_window(what, allow_fillers);
  endtask

  // READY PATTERNS
  int ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: blk_ready <= 1'b1;
      1: blk_ready <= $urandom_range(3) != 0;
      2: blk_ready <= ($urandom_range(400) == 0) ? !blk_ready : blk_ready;
      default: blk_ready <= 1'b0;
    endcase
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int expect_drops;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (5) step();
    rst_n = 1'b1;
    repeat (3) step();

    // register reset values and access timing
    expect_reg(6'h00, 32'h3, "CTRL reset");
    expect_reg(6'h01, 32'h1830, "DETECT reset");
    expect_reg(6'h02, 32'h0, "STATUS reset");
    expect_reg(6'h03, 32'h0, "LOADED_SET reset");
    for (int a = 4; a < 10; a++) expect_reg(6'(a), 32'h0, "counter reset");
    expect_reg(6'h0a, 32'h0, "unmapped");
    expect_reg(6'h3f, 32'h0, "unmapped");
    cfg_write_reg(6'h0a, 32'hffff_ffff);
    expect_reg(6'h0a, 32'h0, "unmapped after write");
    cfg_write_reg(6'h00, 32'hffff_fff6);
    expect_reg(6'h00, 32'h6, "CTRL write");
    cfg_write_reg(6'h00, 32'h3);
    cfg_write_reg(6'h03, 32'h1ff);
    expect_reg(6'h03, 32'h0, "LOADED_SET is read only");

    // windows with pulses, output always ready
    for (int w = 0; w < 12; w++) run_window($sformatf("window %0d", w), 1 + $urandom_range(500), $urandom_range(6), 1'b0, 1'b0);
    // short windows exercise the flush before the look-ahead is full
    for (int count = 1; count <= 9; count++) run_window($sformatf("short window %0d", count), count, 1, 1'b0, 1'b0);
    // pulses close to the window edges
    make_window(200, 0);
    for (int n = 60; n < 66; n++) window_x[n] = pulse_sample();
    for (int n = 195; n < 200; n++) window_x[n] = pulse_sample();
    run_model(thr_on, thr_off, 1'b0);
    send_samples(1'b1);
    wait_idle();
    check_window("edge pulses", 1'b0);

    // other thresholds, then bypass
    cfg_write_reg(6'h01, 32'h0000_2010);
    for (int w = 0; w < 4; w++) run_window($sformatf("thresholds 0x10/0x20 %0d", w), 100 + $urandom_range(300), 4, 1'b0, 1'b0);
    cfg_write_reg(6'h01, 32'h0000_ff01);
    run_window("thresholds 0x01/0xff", 300, 3, 1'b0, 1'b0);
    cfg_write_reg(6'h01, 32'h1830);
    cfg_write_reg(6'h00, 32'h7);
    run_window("bypass", 300, 5, 1'b1, 1'b0);
    cfg_write_reg(6'h00, 32'h3);

    // a start with the window still open closes it first
    make_window(150, 3);
    run_model(thr_on, thr_off, 1'b0);
    send_samples(1'b0);
    repeat (10) step();
    begin
      logic [31:0] first_words [$];
      logic [32:0] first_beats [$];
      first_words = expect_words;
      first_beats = expect_beats;
      make_window(90, 2);
      run_model(thr_on, thr_off, 1'b0);
      send_samples(1'b1);
      wait_idle();
      expect_words = {first_words, expect_words};
      expect_beats = {first_beats, expect_beats};
      check_window("start inside an open window", 1'b0);
    end

    // an end marker and samples outside a window are ignored
    send_beat('0, 2'b10);
    repeat (9) step();
    send_beat(24'h123456, 2'b00);
    repeat (30) step();
    if (write_words.size() != 0 || beats.size() != 0) fail("beats outside a window were processed");

    cfg_read(6'h07, value);
    if (value != 32'(total_pulses)) fail($sformatf("PULSE_COUNT %0d, model %0d", value, total_pulses));
    cfg_read(6'h06, value);
    if (value != 0) fail($sformatf("BLANK_DROPPED %0d with the output always ready", value));

    // back-pressure: random ready, then long stalls that owe fillers
    ready_mode = 1;
    total_fillers = 0;
    for (int w = 0; w < 3; w++) run_window($sformatf("random ready %0d", w), 200 + $urandom_range(200), 3, 1'b0, 1'b1);
    ready_mode = 2;
    for (int w = 0; w < 6; w++) run_window($sformatf("stalled ready %0d", w), 100 + $urandom_range(200), 3, 1'b0, 1'b1);
    ready_mode = 0;
    cfg_read(6'h06, value);
    if (value != 32'(total_fillers)) fail($sformatf("BLANK_DROPPED %0d, fillers seen %0d", value, total_fillers));
    if (total_fillers == 0) fail("the stalls produced no fillers");
    expect_reg(6'h02, 32'h0, "STATUS without loss");
    cfg_write_reg(6'h06, 32'h0);
    expect_reg(6'h06, 32'h0, "BLANK_DROPPED cleared");

    // channel set accepted
    channel_writes.delete();
    send_set(5, 64, 63);
    repeat (3) step();
    expect_reg(6'h03, 32'h105, "set 5 loaded");
    if (channel_writes.size() != 64) fail($sformatf("%0d channel words written", channel_writes.size()));
    for (int k = 0; k < channel_writes.size(); k++) begin
      if (channel_writes[k] !== {6'(k), channel_word(5, k)}) fail($sformatf("channel word %0d", k));
    end

    // positions: served, wrong set (stale), late (stale), incomplete
    pops.delete();
    send_position(10, 1, 5);
    send_position(90, 2, 5);
    send_position(100, 3, 9);
    send_position(250, 4, 5);
    send_position(350, 5, 5);
    make_window(400, 0);
    run_model(thr_on, thr_off, 1'b0);
    fork
      send_samples(1'b1);
      begin
        wait (n_written == 16'd300);
        send_position(20, 6, 5);
      end
    join
    wait_idle();
    check_window("position window", 1'b0);
    repeat (5) step();
    begin
      automatic logic [7:0] tags [6] = '{1, 2, 3, 4, 5, 6};
      automatic bit         drops [6] = '{0, 0, 1, 0, 1, 1};
      if (pops.size() != 6) fail($sformatf("%0d queue entries taken, expected 6", pops.size()));
      for (int k = 0; k < pops.size() && k < 6; k++) begin
        if (pops[k].tag != tags[k] || pops[k].drop != drops[k])
          fail($sformatf("entry %0d: tag %0d drop %0d, expected tag %0d drop %0d",
                         k, pops[k].tag, pops[k].drop, tags[k], drops[k]));
        if (!pops[k].drop && pops[k].written - pops[k].p != 64)
          fail($sformatf("tag %0d started at n_written %0d", pops[k].tag, pops[k].written));
        if (pops[k].tag == 3 && pops[k].written - pops[k].p != 100)
          fail($sformatf("tag 3 dropped at n_written %0d", pops[k].written));
      end
    end
    expect_reg(6'h04, 32'd3, "WIN_DROPPED");
    repeat (4 * flight_cycles) step();
    expect_reg(6'h08, 32'd3, "SYMBOLS_DONE");

    // the last sample of the window completes a position exactly
    pops.delete();
    send_position(136, 8, 5);
    send_position(137, 9, 5);
    make_window(200, 0);
    run_model(thr_on, thr_off, 1'b0);
    send_samples(1'b1);
    wait_idle();
    check_window("boundary window", 1'b0);
    repeat (5) step();
    if (pops.size() != 2 || pops[0].tag != 8 || pops[0].drop || pops[1].tag != 9 || !pops[1].drop)
      fail("position ending on the last sample of the window");
    repeat (2 * flight_cycles) step();

    // header while a window is in flight is discarded
    flight_cycles = 2000;
    send_position(0, 7, 5);
    make_window(70, 0);
    run_model(thr_on, thr_off, 1'b0);
    send_samples(1'b1);
    wait_idle();
    check_window("in flight window", 1'b0);
    if (windows_in_flight == 0) fail("no window in flight for the discard test");
    channel_writes.delete();
    send_set(6, 64, 63);
    repeat (3) step();
    if (channel_writes.size() != 0) fail("discarded set was written");
    expect_reg(6'h05, 32'd1, "SET_DROPPED");
    expect_reg(6'h03, 32'h105, "loaded set kept");
    wait (windows_in_flight == 0);
    flight_cycles = 300;

    // malformed sets and stray beats
    send_set(7, 40, 39);
    repeat (3) step();
    expect_reg(6'h03, 32'h007, "short set leaves valid 0");
    expect_reg(6'h09, 32'd1, "CTL_ERRORS short set");
    send_set(8, 64, 70);
    send_control(2'd2, '0, 1'b1);
    repeat (3) step();
    expect_reg(6'h03, 32'h008, "set without TLAST leaves valid 0");
    expect_reg(6'h09, 32'd2, "CTL_ERRORS missing TLAST");
    send_control(2'd2, '0, 1'b1);
    send_control(2'd3, '0, 1'b1);
    expect_reg(6'h09, 32'd4, "CTL_ERRORS stray word and reserved beat");
    send_control(2'd1, 64'd9, 1'b0);
    send_set(5, 64, 63);
    repeat (3) step();
    expect_reg(6'h03, 32'h105, "set 5 reloaded after a header inside a set");
    expect_reg(6'h09, 32'd5, "CTL_ERRORS header inside a set");

    // counter write clears while it increments
    // The request and the event each take one register before they meet.
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 6'h09;
    send_control(2'd3, '0, 1'b1);
    cfg_req = 1'b0;
    repeat (4) step();
    expect_reg(6'h09, 32'd1, "write and increment together");

    // queue full: the ninth position is lost
    pop_enable = 1'b0;
    for (int k = 0; k < 9; k++) send_position(1000 + k, 20 + k, 5);
    expect_reg(6'h09, 32'd2, "CTL_ERRORS queue full");
    pops.delete();
    pop_enable = 1'b1;
    make_window(300, 0);
    run_model(thr_on, thr_off, 1'b0);
    send_samples(1'b1);
    wait_idle();
    check_window("queue full window", 1'b0);
    repeat (5) step();
    if (pops.size() != 8) fail($sformatf("%0d entries after queue full, expected 8", pops.size()));
    for (int k = 0; k < pops.size(); k++) begin
      if (pops[k].tag != 8'(20 + k) || !pops[k].drop) fail($sformatf("queue full entry %0d tag %0d drop %0d", k, pops[k].tag, pops[k].drop));
    end
    expect_reg(6'h04, 32'd12, "WIN_DROPPED after the incomplete windows");
    expect_reg(6'h02, 32'h0, "STATUS idle");

    // long stall: more than 255 owed fillers loses samples and sets LOST
    ready_mode = 3;
    make_window(300, 0);
    run_model(thr_on, thr_off, 1'b0);
    send_samples(1'b1);
    repeat (50) step();
    ready_mode = 0;
    wait_idle();
    repeat (300) step();
    expect_reg(6'h02, 32'h100, "STATUS LOST");
    cfg_read(6'h06, value);
    if (beats.size() != 8 + 255) fail($sformatf("%0d beats after the long stall, expected 263", beats.size()));
    if (value != 300 - 8) fail($sformatf("BLANK_DROPPED %0d after the long stall, expected 292", value));
    cfg_write_reg(6'h02, 32'h100);
    expect_reg(6'h02, 32'h0, "LOST cleared");
    write_words.delete();
    beats.delete();

    $display("frontend: %0d windows checked, %0d pulses, %0d fillers, %0d of them with TLAST",
             windows_checked, total_pulses, total_fillers, fillers_with_last);
    if (errors == 0) $display("PASS tb_frontend");
    else $error("tb_frontend: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("tb_frontend: timeout");
    $finish;
  end

endmodule
