// Unit testbench of the top level around stand-in partitions.
`timescale 1ns/1ps
module tb_top;

  localparam real CORE_PERIOD = 7.142;

  typedef struct {
    logic       rise_frame;
    logic [2:0] rise_data;
    logic       fall_frame;
    logic [2:0] fall_data;
  } pair_t;

  typedef struct {
    bit          is_end;
    bit          start;
    logic [23:0] word;
  } item_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  // CLOCKS AND PORTS
  real lane_period [4] = '{12.5, 12.47, 12.53, 12.51};

  logic             core_clk = 1'b0;
  logic             scan_clk = 1'b0;
  logic             rst_n;
  logic [3:0]       lane_clk = '0;
  logic [3:0]       lane_frame = '0;
  logic [3:0][2:0]  lane_data = '0;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tdest = '0;
  logic [1:0]  s_axis_tuser = '0;

  logic [63:0] m_axis_spec_tdata;
  logic        m_axis_spec_tvalid;
  logic        m_axis_spec_tready = 1'b0;
  logic        m_axis_spec_tlast;
  logic [1:0]  m_axis_spec_tid;
  logic [31:0] m_axis_blank_tdata;
  logic        m_axis_blank_tvalid;
  logic        m_axis_blank_tready = 1'b0;
  logic        m_axis_blank_tlast;
  logic [1:0]  m_axis_blank_tid;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  bit core_hold = 1'b0;   // stops core_clk low

  always #(CORE_PERIOD / 2) core_clk = core_hold ? 1'b0 : ~core_clk;
  always #20 scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_clock
    initial begin
      #(1.7 * lane + 0.3);
      forever #(lane_period[lane] / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  pbl_top u_dut (
    .lane0_clk (lane_clk[0]), .lane0_frame (lane_frame[0]), .lane0_data (lane_data[0]),
    .lane1_clk (lane_clk[1]), .lane1_frame (lane_frame[1]), .lane1_data (lane_data[1]),
    .lane2_clk (lane_clk[2]), .lane2_frame (lane_frame[2]), .lane2_data (lane_data[2]),
    .lane3_clk (lane_clk[3]), .lane3_frame (lane_frame[3]), .lane3_data (lane_data[3]),
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tready, .s_axis_tlast, .s_axis_tdest, .s_axis_tuser,
    .m_axis_spec_tdata, .m_axis_spec_tvalid, .m_axis_spec_tready, .m_axis_spec_tlast, .m_axis_spec_tid,
    .m_axis_blank_tdata, .m_axis_blank_tvalid, .m_axis_blank_tready, .m_axis_blank_tlast, .m_axis_blank_tid,
    .reg_req, .reg_ack, .reg_write, .reg_addr, .reg_wdata, .reg_rdata,
    .core_clk, .rst_n, .scan_clk, .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endfunction

  // LANE DRIVERS AND WINDOW MODEL
  // The model follows the pairs as they leave the driver, idle pairs
  // included, so its window boundaries match the receiver exactly.
  pair_t pair_queue [4][$];
  item_t expected [4][$];
  real   launch_time [4][logic [23:0]];
  int    align_expected [4] = '{0, 0, 0, 0};

  bit          model_open [4];
  int          model_idle [4];
  bit          model_started [4];
  bit          model_in_word [4];
  int          model_count [4];
  logic [17:0] model_head [4];

  task automatic model_pair(int lane, pair_t pair, real fall_launch);
    logic [5:0] bits = {pair.rise_data, pair.fall_data};

    if ((pair.rise_frame && model_in_word[lane]) || pair.fall_frame) begin
      align_expected[lane]++;
    end

    if (pair.rise_frame) begin
      model_in_word[lane] = 1'b1;
      model_count[lane]   = 1;
    end else if (model_in_word[lane]) begin
      if (model_count[lane] == 3) begin
        item_t item;
        item.is_end = 1'b0;
        item.start  = !model_started[lane];
        item.word   = {model_head[lane], bits};
        expected[lane].push_back(item);
        launch_time[lane][item.word] = fall_launch;
        model_started[lane] = 1'b1;
        model_in_word[lane] = 1'b0;
      end
      model_count[lane]++;
    end
    model_head[lane] = {model_head[lane][11:0], bits};

    if (pair.rise_frame) begin
      model_open[lane] = 1'b1;
      model_idle[lane] = 0;
    end else if (model_open[lane]) begin
      if (model_idle[lane] == 7) begin
        model_open[lane] = 1'b0;
        if (model_started[lane]) begin
          item_t item;
          item.is_end = 1'b1;
          item.start  = 1'b0;
          item.word   = '0;
          expected[lane].push_back(item);
        end
        model_started[lane] = 1'b0;
      end else begin
        model_idle[lane]++;
      end
    end
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_driver
    initial begin
      pair_t pair;
      real   quarter;
      quarter = lane_period[lane] / 4;
      forever begin
        @(negedge lane_clk[lane]);
        if (pair_queue[lane].size() > 0) begin
          pair = pair_queue[lane].pop_front();
        end else begin
          pair.rise_frame = 1'b0;
          pair.fall_frame = 1'b0;
          pair.rise_data  = 3'($urandom);
          pair.fall_data  = 3'($urandom);
        end
        #(quarter);
        lane_frame[lane] = pair.rise_frame;
        lane_data[lane]  = pair.rise_data;
        @(posedge lane_clk[lane]);
        #(quarter);
        lane_frame[lane] = pair.fall_frame;
        lane_data[lane]  = pair.fall_data;
        model_pair(lane, pair, $realtime);
      end
    end
  end

  task automatic push_word(int lane, logic [23:0] word);
    for (int index = 0; index < 4; index++) begin
      pair_t pair;
      pair.rise_frame = (index == 0);
      pair.fall_frame = 1'b0;
      pair.rise_data  = word[23 - 6*index -: 3];
      pair.fall_data  = word[20 - 6*index -: 3];
      pair_queue[lane].push_back(pair);
    end
  endtask

  task automatic push_idle(int lane, int cycles);
    repeat (cycles) begin
      pair_t pair;
      pair.rise_frame = 1'b0;
      pair.fall_frame = 1'b0;
      pair.rise_data  = 3'($urandom);
      pair.fall_data  = 3'($urandom);
      pair_queue[lane].push_back(pair);
    end
  endtask

  // A frame mark followed by fewer than four pairs, restarted by the next word.
  task automatic push_partial(int lane, int pairs);
    for (int index = 0; index < pairs; index++) begin
      pair_t pair;
      pair.rise_frame = (index == 0);
      pair.fall_frame = 1'b0;
      pair.rise_data  = 3'($urandom);
      pair.fall_data  = 3'($urandom);
      pair_queue[lane].push_back(pair);
    end
  endtask

  task automatic push_fall_frame(int lane);
    pair_t pair;
    pair.rise_frame = 1'b0;
    pair.fall_frame = 1'b1;
    pair.rise_data  = 3'($urandom);
    pair.fall_data  = 3'($urandom);
    pair_queue[lane].push_back(pair);
  endtask

  int sequence_number [4] = '{0, 0, 0, 0};

  function automatic logic [23:0] next_word(int lane);
    sequence_number[lane]++;
    return {2'(lane), 22'(sequence_number[lane])};
  endfunction

  // One receive window of random length with short gaps inside it.
  task automatic push_window(int lane, int words, bit with_errors);
    for (int index = 0; index < words; index++) begin
      push_word(lane, next_word(lane));
      if (with_errors && $urandom_range(15) == 0) begin
        push_partial(lane, $urandom_range(1, 3));
      end
      if (with_errors && $urandom_range(15) == 0) begin
        push_fall_frame(lane);
      end else if ($urandom_range(7) == 0) begin
        push_idle(lane, $urandom_range(0, 4));
      end
    end
  endtask

  bit generator_on [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_generator
    initial begin
      forever begin
        @(posedge lane_clk[lane]);
        if (generator_on[lane] && pair_queue[lane].size() < 16) begin
          push_window(lane, $urandom_range(5, 60), lane == 3);
          // The window closes after exactly eight cycles without a frame mark.
          push_idle(lane, ($urandom_range(3) == 0) ? 5 : $urandom_range(12, 40));
        end
      end
    end
  end

  // PARTITION-SIDE SAMPLE CHECKER
  typedef enum {STRICT, LOOSE} check_mode_t;

  check_mode_t check_mode [4] = '{STRICT, STRICT, STRICT, STRICT};
  bit          window_seen [4];
  int          words_skipped [4] = '{0, 0, 0, 0};
  int          words_received [4] = '{0, 0, 0, 0};
  int          ends_received [4] = '{0, 0, 0, 0};
  real         worst_lane_latency = 0.0;

  task automatic receive_beat(int lane, logic [1:0] user, logic [23:0] word);
    if (user[1]) begin
      check(user[0] == 1'b0, $sformatf("lane %0d: end marker with start", lane));
      check(window_seen[lane], $sformatf("lane %0d: end marker outside a window", lane));
      window_seen[lane] = 1'b0;
      ends_received[lane]++;
      if (check_mode[lane] == STRICT) begin
        check(expected[lane].size() > 0 && expected[lane][0].is_end,
              $sformatf("lane %0d: unexpected end marker", lane));
        if (expected[lane].size() > 0) void'(expected[lane].pop_front());
      end else if (expected[lane].size() > 0 && expected[lane][0].is_end) begin
        void'(expected[lane].pop_front());
      end
      return;
    end

    words_received[lane]++;
    check(user[0] != window_seen[lane], $sformatf("lane %0d: start flag %0b with window %0b", lane, user[0], window_seen[lane]));
    window_seen[lane] = 1'b1;

    if (check_mode[lane] == STRICT) begin
      item_t item;
      check(expected[lane].size() > 0, $sformatf("lane %0d: word %h not expected", lane, word));
      if (expected[lane].size() == 0) return;
      item = expected[lane].pop_front();
      check(!item.is_end && item.word == word && item.start == user[0],
            $sformatf("lane %0d: got %h start %0b, expected %h start %0b end %0b",
                      lane, word, user[0], item.word, item.start, item.is_end));
      if (launch_time[lane].exists(word)) begin
        real latency = ($realtime - CORE_PERIOD / 2 - launch_time[lane][word]) / CORE_PERIOD;
        if (latency > worst_lane_latency) worst_lane_latency = latency;
        launch_time[lane].delete(word);
      end
    end else begin
      int position = -1;
      for (int index = 0; index < expected[lane].size(); index++) begin
        if (position < 0 && !expected[lane][index].is_end && expected[lane][index].word == word) position = index;
      end
      check(position >= 0, $sformatf("lane %0d: word %h not found", lane, word));
      if (position < 0) return;
      for (int index = 0; index < position; index++) begin
        if (!expected[lane][0].is_end) words_skipped[lane]++;
        void'(expected[lane].pop_front());
      end
      if (expected[lane][0].start && user[0]) check_mode[lane] = STRICT;
      void'(expected[lane].pop_front());
      launch_time[lane].delete(word);
    end
  endtask

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && u_dut.smp_tvalid[lane]) begin
        receive_beat(lane, u_dut.smp_tuser[lane], u_dut.smp_tdata[lane]);
      end
    end
  end

  // REGISTER HOST
  // The host has no clock, so its steps are timed in plain delays.
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    #($urandom_range(1, 17) * 0.9);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    #($urandom_range(1, 9) * 1.3);
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 2000) begin
      #1;
      waited++;
    end
    check(reg_ack, $sformatf("register 0x%02h: no acknowledge", address));
    rdata = reg_rdata;
    #($urandom_range(0, 23) * 1.1);
    reg_req   = 1'b0;
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
    waited = 0;
    while (reg_ack && waited < 2000) begin
      #1;
      waited++;
    end
    check(!reg_ack, $sformatf("register 0x%02h: acknowledge stuck", address));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, '0, rdata);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    register_access(1'b1, address, wdata, ignored);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] value);
    logic [31:0] rdata;
    register_read(address, rdata);
    check(rdata === value, $sformatf("register 0x%02h read %h, expected %h", address, rdata, value));
  endtask

  // Read data must stand a full cycle before the acknowledge rises.
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(negedge core_clk) begin
    if (reg_ack && !ack_before) begin
      check(reg_rdata == rdata_before, "reg_rdata changed with reg_ack");
    end
    ack_before   <= reg_ack;
    rdata_before <= reg_rdata;
  end

  // CORE RESETS
  // Without metastability every synchronizer of core_clk lets go on the same edge.
  always @(negedge core_clk) begin
    check({u_dut.stream_rst_n, u_dut.band_rst_n} === {6{u_dut.core_rst_n}},
          "band or partition reset apart from the core reset");
    if (!rst_n) begin
      check(u_dut.core_rst_n === 1'b0, "core reset released while rst_n is low");
    end
  end

  // CONTROL SPLIT
  beat_t split_expected [4][$];
  int    split_beats = 0;
  bit    split_on = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tvalid = split_on && ($urandom_range(99) < 70);
      s_axis_tdata  = {$urandom, $urandom};
      s_axis_tlast  = 1'($urandom);
      s_axis_tdest  = 2'($urandom);
      s_axis_tuser  = 2'($urandom);
    end
  end

  always @(negedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_t beat;
      beat.data = s_axis_tdata;
      beat.last = s_axis_tlast;
      beat.user = s_axis_tuser;
      split_expected[s_axis_tdest].push_back(beat);
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (u_dut.ctl_tvalid[stream] && u_dut.ctl_tready[stream]) begin
        beat_t beat;
        check(split_expected[stream].size() > 0, $sformatf("split: stray beat to stream %0d", stream));
        if (split_expected[stream].size() > 0) begin
          beat = split_expected[stream].pop_front();
          check(beat.data == u_dut.ctl_tdata[stream] && beat.last == u_dut.ctl_tlast[stream] &&
                beat.user == u_dut.ctl_tuser[stream], $sformatf("split: stream %0d beat differs", stream));
          split_beats++;
        end
      end
    end
  end

  // OUTPUT MERGE
  beat_t spec_expected [4][$];
  beat_t blank_expected [4][$];
  real   spec_accept_time [4][$];
  int    spec_beats [4] = '{0, 0, 0, 0};
  int    blank_beats [4] = '{0, 0, 0, 0};
  int    spec_ready_percent = 0;
  int    blank_ready_percent = 0;
  real   worst_merge_latency = 0.0;
  bit    measure_merge = 1'b0;

  always @(posedge core_clk) begin
    #1;
    m_axis_spec_tready  = $urandom_range(99) < spec_ready_percent;
    m_axis_blank_tready = $urandom_range(99) < blank_ready_percent;
  end

  logic        spec_held = 1'b0;
  logic [68:0] spec_held_beat;
  logic        blank_held = 1'b0;
  logic [36:0] blank_held_beat;

  always @(negedge core_clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (u_dut.spc_tvalid[stream] && u_dut.spc_tready[stream]) begin
        beat_t beat;
        beat.data = u_dut.spc_tdata[stream];
        beat.last = u_dut.spc_tlast[stream];
        beat.user = '0;
        spec_expected[stream].push_back(beat);
        spec_accept_time[stream].push_back($realtime);
      end
      if (u_dut.blk_tvalid[stream] && u_dut.blk_tready[stream]) begin
        beat_t beat;
        beat.data = {32'd0, u_dut.blk_tdata[stream]};
        beat.last = u_dut.blk_tlast[stream];
        beat.user = '0;
        blank_expected[stream].push_back(beat);
      end
    end

    if (!rst_n) begin
      spec_held  = 1'b0;
      blank_held = 1'b0;
    end

    if (spec_held) begin
      check(m_axis_spec_tvalid && {m_axis_spec_tid, m_axis_spec_tlast, m_axis_spec_tdata} == spec_held_beat[66:0],
            "spectrum port changed a stalled beat");
    end
    if (blank_held) begin
      check(m_axis_blank_tvalid && {m_axis_blank_tid, m_axis_blank_tlast, m_axis_blank_tdata} == blank_held_beat[34:0],
            "blanked port changed a stalled beat");
    end
    spec_held       = m_axis_spec_tvalid && !m_axis_spec_tready;
    spec_held_beat  = {2'b0, m_axis_spec_tid, m_axis_spec_tlast, m_axis_spec_tdata};
    blank_held      = m_axis_blank_tvalid && !m_axis_blank_tready;
    blank_held_beat = {2'b0, m_axis_blank_tid, m_axis_blank_tlast, m_axis_blank_tdata};

    if (m_axis_spec_tvalid && m_axis_spec_tready) begin
      int stream;
      stream = m_axis_spec_tid;
      check(spec_expected[stream].size() > 0, $sformatf("spectrum: stray beat for stream %0d", stream));
      if (spec_expected[stream].size() > 0) begin
        beat_t beat;
        real   accepted;
        beat     = spec_expected[stream].pop_front();
        accepted = spec_accept_time[stream].pop_front();
        check(beat.data == m_axis_spec_tdata && beat.last == m_axis_spec_tlast,
              $sformatf("spectrum: stream %0d beat differs", stream));
        spec_beats[stream]++;
        if (measure_merge) begin
          // Cycles from the beat standing at the partition port to its first cycle on the output.
          real latency;
          latency = ($realtime - accepted) / CORE_PERIOD;
          if (latency > worst_merge_latency) worst_merge_latency = latency;
        end
      end
    end

    if (m_axis_blank_tvalid && m_axis_blank_tready) begin
      int stream;
      stream = m_axis_blank_tid;
      check(blank_expected[stream].size() > 0, $sformatf("blanked: stray beat for stream %0d", stream));
      if (blank_expected[stream].size() > 0) begin
        beat_t beat;
        beat = blank_expected[stream].pop_front();
        check(beat.data[31:0] == m_axis_blank_tdata && beat.last == m_axis_blank_tlast,
              $sformatf("blanked: stream %0d beat differs", stream));
        blank_beats[stream]++;
      end
    end
  end

  task automatic set_traffic(int spec_valid, int blank_valid);
    u_dut.u_stream0.spc_valid_percent = spec_valid;
    u_dut.u_stream1.spc_valid_percent = spec_valid;
    u_dut.u_stream2.spc_valid_percent = spec_valid;
    u_dut.u_stream3.spc_valid_percent = spec_valid;
    u_dut.u_stream0.blk_valid_percent = blank_valid;
    u_dut.u_stream1.blk_valid_percent = blank_valid;
    u_dut.u_stream2.blk_valid_percent = blank_valid;
    u_dut.u_stream3.blk_valid_percent = blank_valid;
  endtask

  task automatic wait_queue_below(int lane, int size);
    while (pair_queue[lane].size() >= size) @(posedge lane_clk[lane]);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    int          lost_words;

    // reset, long enough for every clock
    rst_n = 1'b0;
    #40;
    check(reg_ack === 1'b0 && s_axis_tready === 1'b0 && m_axis_spec_tvalid === 1'b0 &&
          m_axis_blank_tvalid === 1'b0 && u_dut.smp_tvalid === 4'b0 && u_dut.ctl_tvalid === 4'b0 &&
          u_dut.spc_tready === 4'b0 && u_dut.blk_tready === 4'b0 && u_dut.cfg_req === 4'b0,
          "ports idle in reset");
    #40;
    rst_n = 1'b1;
    #200;

    // registers after reset
    expect_read(8'h00, 32'h5042_4C31);
    expect_read(8'h02, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(8'h04 + 8'(lane), 32'h0);
      expect_read(8'h08 + 8'(lane), 32'h0);
    end
    expect_read(8'h03, 32'h0);
    expect_read(8'h0C, 32'h0);
    expect_read(8'h3F, 32'h0);
    expect_read(8'h40, 32'h0);
    expect_read(8'h7F, 32'h0);
    register_write(8'h00, 32'hFFFF_FFFF);
    expect_read(8'h00, 32'h5042_4C31);

    // partition registers through the register bus
    for (int stream = 0; stream < 4; stream++) begin
      expect_read(8'h80 + 8'(32 * stream) + 8'h05, 32'hA000_0005);
      register_write(8'h80 + 8'(32 * stream) + 8'h09, 32'h1234_0000 + stream);
    end
    for (int stream = 0; stream < 4; stream++) begin
      expect_read(8'h80 + 8'(32 * stream) + 8'h09, 32'h1234_0000 + stream);
      expect_read(8'h80 + 8'(32 * stream) + 8'h1F, 32'hA000_001F);
    end

    // traffic on every interface
    for (int lane = 0; lane < 4; lane++) generator_on[lane] = 1'b1;
    split_on = 1'b1;
    set_traffic(50, 70);
    spec_ready_percent  = 60;
    blank_ready_percent = 75;
    #20000;

    // register accesses under traffic
    for (int index = 0; index < 20; index++) begin
      int          stream;
      logic [31:0] value;
      stream = $urandom_range(3);
      value  = $urandom;
      register_write(8'h80 + 8'(32 * stream) + 8'h11, value);
      expect_read(8'h80 + 8'(32 * stream) + 8'h11, value);
    end

    // soft reset of lane 1 in the middle of a long window
    generator_on[1] = 1'b0;
    wait_queue_below(1, 1);
    push_window(1, 150, 1'b0);
    push_idle(1, 20);
    wait_queue_below(1, 300);
    check_mode[1] = LOOSE;
    begin
      int ends_before;
      ends_before = ends_received[1];
      register_write(8'h01, 32'h2);
      register_read(8'h01, rdata);
      while (rdata[1]) register_read(8'h01, rdata);
      check(ends_received[1] == ends_before + 1, "lane 1: one end marker after the soft reset");
    end
    wait_queue_below(1, 1);
    #2000;
    check(expected[1].size() == 0 && !window_seen[1], "lane 1: every word after the soft reset arrived");
    check_mode[1] = STRICT;
    generator_on[1] = 1'b1;

    // overflow of lane 2 while the partition holds smp_tready low
    generator_on[2] = 1'b0;
    wait_queue_below(2, 1);
    #1000;
    register_write(8'h06, 32'h0);
    push_window(2, 120, 1'b0);
    push_idle(2, 20);
    wait_queue_below(2, 400);
    check_mode[2] = LOOSE;
    words_skipped[2] = 0;
    u_dut.u_stream2.tready_hold = 1'b1;
    #1500;
    u_dut.u_stream2.tready_hold = 1'b0;
    wait_queue_below(2, 1);
    #1500;
    register_read(8'h06, rdata);
    lost_words = words_skipped[2];
    $display("lane 2 overflow: %0d words lost, LANE_OVERFLOW %0d", lost_words, rdata);
    check(rdata == 32'(lost_words) && lost_words > 10,
          $sformatf("lane 2: LANE_OVERFLOW %0d, words lost %0d", rdata, lost_words));
    register_write(8'h06, 32'h0);
    expect_read(8'h06, 32'h0);
    check_mode[2] = STRICT;
    generator_on[2] = 1'b1;

    // lane counts across a stop of the core clock
    for (int lane = 0; lane < 4; lane++) generator_on[lane] = 1'b0;
    for (int lane = 0; lane < 4; lane++) wait_queue_below(lane, 1);
    #1500;
    register_write(8'h04, 32'h0);
    register_write(8'h0B, 32'h0);
    align_expected[3] = 0;
    push_window(0, 100, 1'b0);
    push_idle(0, 20);
    repeat (100) push_partial(3, 1);
    repeat (100) push_fall_frame(3);
    push_idle(3, 20);
    wait_queue_below(0, 360);
    check_mode[0] = LOOSE;
    check_mode[3] = LOOSE;
    words_skipped[0] = 0;
    core_hold = 1'b1;
    #2500;
    core_hold = 1'b0;
    wait_queue_below(0, 1);
    wait_queue_below(3, 1);
    #1500;
    begin
      logic [31:0] overflow_read;
      logic [31:0] align_read;
      register_read(8'h04, overflow_read);
      register_read(8'h0B, align_read);
      lost_words = words_skipped[0];
      $display("core clock stop: lane 0 lost %0d words, LANE_OVERFLOW %0d; lane 3 had %0d align errors, LANE_ALIGN_ERR %0d",
               lost_words, overflow_read, align_expected[3], align_read);
      check(overflow_read == 32'(lost_words) && lost_words > 30,
            $sformatf("lane 0: LANE_OVERFLOW %0d after a core clock stop, words lost %0d", overflow_read, lost_words));
      check(align_read == 32'(align_expected[3]) && align_expected[3] > 150,
            $sformatf("lane 3: LANE_ALIGN_ERR %0d after a core clock stop, errors %0d", align_read, align_expected[3]));
    end
    register_write(8'h04, 32'h0);
    check_mode[0] = STRICT;
    check_mode[3] = STRICT;
    for (int lane = 0; lane < 4; lane++) generator_on[lane] = 1'b1;

    // soft reset of lane 0 while its window is closed sends no marker
    generator_on[0] = 1'b0;
    wait_queue_below(0, 1);
    #1500;
    begin
      int ends_before;
      ends_before = ends_received[0];
      register_write(8'h01, 32'h1);
      register_read(8'h01, rdata);
      while (rdata[0]) register_read(8'h01, rdata);
      #500;
      check(ends_received[0] == ends_before, "lane 0: no end marker from an idle soft reset");
      register_read(8'h02, rdata);
      check(rdata[4] == 1'b0 && rdata[0] == 1'b0, "lane 0: LANE_STATUS clear after an idle soft reset");
    end
    generator_on[0] = 1'b1;
    #5000;

    // reset of every domain in mid-traffic, then an access at once
    generator_on[3] = 1'b0;
    wait_queue_below(3, 1);
    #500;
    for (int lane = 0; lane < 4; lane++) check_mode[lane] = LOOSE;
    rst_n = 1'b0;
    #70;
    for (int lane = 0; lane < 4; lane++) window_seen[lane] = 1'b0;
    for (int stream = 0; stream < 4; stream++) begin
      split_expected[stream].delete();
      spec_expected[stream].delete();
      spec_accept_time[stream].delete();
      blank_expected[stream].delete();
    end
    align_expected[3] = 0;
    rst_n = 1'b1;
    expect_read(8'h00, 32'h5042_4C31);
    expect_read(8'h80 + 8'h09, 32'hA000_0009);
    for (int lane = 0; lane < 3; lane++) begin
      expect_read(8'h04 + 8'(lane), 32'h0);
    end
    check_mode[3] = STRICT;
    generator_on[3] = 1'b1;
    #20000;
    for (int lane = 0; lane < 3; lane++) begin
      check(check_mode[lane] == STRICT, $sformatf("lane %0d: back in step after the reset", lane));
    end

    // merge latency with one stream and a ready output
    set_traffic(0, 0);
    #500;
    u_dut.u_stream0.spc_valid_percent = 20;
    spec_ready_percent = 100;
    measure_merge = 1'b1;
    #5000;
    measure_merge = 1'b0;

    // drain and final counts
    for (int lane = 0; lane < 4; lane++) generator_on[lane] = 1'b0;
    split_on = 1'b0;
    set_traffic(0, 0);
    spec_ready_percent  = 100;
    blank_ready_percent = 100;
    for (int lane = 0; lane < 4; lane++) wait_queue_below(lane, 1);
    #3000;

    expect_read(8'h02, 32'h0);
    expect_read(8'h0B, 32'(align_expected[3]));
    register_write(8'h0B, 32'h0);
    expect_read(8'h0B, 32'h0);
    for (int lane = 0; lane < 3; lane++) begin
      expect_read(8'h08 + 8'(lane), 32'h0);
      expect_read(8'h04 + 8'(lane), 32'h0);
    end
    expect_read(8'h07, 32'h0);

    for (int lane = 0; lane < 4; lane++) begin
      check(expected[lane].size() == 0, $sformatf("lane %0d: %0d items never arrived", lane, expected[lane].size()));
      check(words_received[lane] > 300, $sformatf("lane %0d: only %0d words", lane, words_received[lane]));
    end
    for (int stream = 0; stream < 4; stream++) begin
      check(split_expected[stream].size() == 0, $sformatf("split: stream %0d beats left", stream));
      check(spec_expected[stream].size() == 0, $sformatf("spectrum: stream %0d beats left", stream));
      check(blank_expected[stream].size() == 0, $sformatf("blanked: stream %0d beats left", stream));
      check(spec_beats[stream] > 100 && blank_beats[stream] > 100, $sformatf("merge: stream %0d starved", stream));
    end
    check(split_beats > 1000, "split: too few beats");
    check(worst_lane_latency > 0.0 && worst_lane_latency <= 16.0, "lane latency within 16 cycles");
    check(worst_merge_latency > 0.0 && worst_merge_latency <= 8.0, "merge latency within 8 cycles");

    $display("lane words %0d %0d %0d %0d, align errors on lane 3 %0d, split beats %0d",
             words_received[0], words_received[1], words_received[2], words_received[3],
             align_expected[3], split_beats);
    $display("spectrum beats %0d %0d %0d %0d, blanked beats %0d %0d %0d %0d",
             spec_beats[0], spec_beats[1], spec_beats[2], spec_beats[3],
             blank_beats[0], blank_beats[1], blank_beats[2], blank_beats[3]);
    $display("worst lane latency %0.2f core cycles, worst merge latency %0.2f core cycles",
             worst_lane_latency, worst_merge_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tb_top failed");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "tb_top timed out");
  end

endmodule
