module pbl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbl_model_pkg::*;
  import pbl_tb_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_LANE_RESET = 8'h01;
  localparam bit [7:0] REG_LANE_STATUS = 8'h02;
  localparam bit [7:0] REG_LANE_OVERFLOW = 8'h04;
  localparam bit [7:0] REG_LANE_ALIGN_ERR = 8'h08;
  localparam int CTRL = 0;
  localparam int DETECT = 1;
  localparam int STATUS = 2;
  localparam int LOADED_SET = 3;
  localparam int WIN_DROPPED = 4;
  localparam int SET_DROPPED = 5;
  localparam int BLANK_DROPPED = 6;
  localparam int PULSE_COUNT = 7;
  localparam int SYMBOLS_DONE = 8;
  localparam int CTL_ERRORS = 9;
  localparam bit [31:0] ID_VALUE = 32'h5042_4C31;

  function automatic bit [7:0] stream_reg(int stream, int offset);
    return 8'(8'h80 + 8'h20 * stream + offset);
  endfunction

  // RUN SELECTION
  string test = "workload";
  int seed = 1;
  real period_ns = 7.142;
  int failures = 0;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  bit core_hold = 0;
  real reset_asserted_ns = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
  end

  // rst_n falls before the first clock edge of any domain, so that the reset synchronizers are cleared by a real
  // edge from whatever state the simulator starts in. A synchronizer that already starts low gives the flops behind
  // it no edge, and they clear at their first clock edge, so the ports are judged from the second core edge on.
  initial begin
    #0.5;
    rst_n = 1'b0;
    reset_asserted_ns = 1.0 + period_ns / 2.0;
  end

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = core_hold ? 1'b0 : !core_clk;
    end
  end

  // SCAN PINS
  localparam real SCAN_PERIOD_NS = 40.0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;

  // DUT PORTS
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tdest;
  logic [1:0]  s_axis_tuser;
  logic [63:0] m_axis_spec_tdata;
  logic        m_axis_spec_tvalid;
  logic        m_axis_spec_tready;
  logic        m_axis_spec_tlast;
  logic [1:0]  m_axis_spec_tid;
  logic [31:0] m_axis_blank_tdata;
  logic        m_axis_blank_tvalid;
  logic        m_axis_blank_tready;
  logic        m_axis_blank_tlast;
  logic [1:0]  m_axis_blank_tid;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [21:0] scan_out;

  // LANES
  real lane_period[STREAMS];
  real lane_phase[STREAMS];
  real lane_shift[STREAMS];
  bit lanes_go = 0;
  LaneWord lane_feed[STREAMS][$];

  for (genvar k = 0; k < STREAMS; k++) begin : lane
    logic clk = 1'b0;
    logic frame = 1'b0;
    logic [2:0] data = 3'b000;

    // Data changes a quarter period before each edge, midway between edges.
    initial begin
      automatic LaneWord word = null;
      automatic int beat = 0;
      automatic bit rising = 1;
      wait (lanes_go);
      #(lane_phase[k]);
      forever begin
        if (rising && (word == null || beat == word.beats)) begin
          word = (lane_feed[k].size() > 0) ? lane_feed[k].pop_front() : null;
          beat = 0;
        end
        if (word != null) begin
          frame = (beat == 0);
          data = word.data[23 - 3 * beat -: 3];
          if (beat == 7 && word.burst != null) word.burst.launch_ns.push_back($realtime);
          beat++;
        end else begin
          frame = 1'b0;
          data = 3'($urandom());
        end
        #(lane_period[k] / 4.0);
        clk = rising;
        #(lane_period[k] / 4.0 + lane_shift[k]);
        lane_shift[k] = 0.0;
        rising = !rising;
      end
    end
  end

  // DESIGN
  pbl_top dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_clk            (scan_clk),
    .scan_en             (1'b0),
    .scan_mode           (scan_mode),
    .scan_in             (22'd0),
    .scan_out            (scan_out),
    .lane0_clk           (lane[0].clk),
    .lane0_frame         (lane[0].frame),
    .lane0_data          (lane[0].data),
    .lane1_clk           (lane[1].clk),
    .lane1_frame         (lane[1].frame),
    .lane1_data          (lane[1].data),
    .lane2_clk           (lane[2].clk),
    .lane2_frame         (lane[2].frame),
    .lane2_data          (lane[2].data),
    .lane3_clk           (lane[3].clk),
    .lane3_frame         (lane[3].frame),
    .lane3_data          (lane[3].data),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tuser        (s_axis_tuser),
    .m_axis_spec_tdata   (m_axis_spec_tdata),
    .m_axis_spec_tvalid  (m_axis_spec_tvalid),
    .m_axis_spec_tready  (m_axis_spec_tready),
    .m_axis_spec_tlast   (m_axis_spec_tlast),
    .m_axis_spec_tid     (m_axis_spec_tid),
    .m_axis_blank_tdata  (m_axis_blank_tdata),
    .m_axis_blank_tvalid (m_axis_blank_tvalid),
    .m_axis_blank_tready (m_axis_blank_tready),
    .m_axis_blank_tlast  (m_axis_blank_tlast),
    .m_axis_blank_tid    (m_axis_blank_tid),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata)
  );

  // FAILURE REPORTING
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test, reason, $realtime);
    $error("%s", reason);
  endfunction

  // CONTROL STREAM SOURCE
  class CtlBeat;
    bit [63:0] data;
    bit last;
    bit [1:0] user;
  endclass

  CtlBeat ctl_queue[STREAMS][$];
  int ctl_gap_percent = 0;
  int ctl_turn = 0;

  function automatic void ctl_push(int stream, bit [63:0] data, bit [1:0] user, bit last);
    CtlBeat beat = new;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    ctl_queue[stream].push_back(beat);
  endfunction

  function automatic void ctl_flush();
    foreach (ctl_queue[k]) ctl_queue[k].delete();
    s_axis_tvalid = 1'b0;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
  end

  // Streams take turns beat by beat, so packets of different streams interleave.
  always @(posedge core_clk) begin
    automatic bit free = !s_axis_tvalid;
    if (s_axis_tvalid && s_axis_tready) begin
      if (ctl_queue[s_axis_tdest].size() > 0) void'(ctl_queue[s_axis_tdest].pop_front());
      free = 1;
    end
    if (free) begin
      automatic int chosen = -1;
      for (int i = 0; i < STREAMS; i++) begin
        automatic int k = (ctl_turn + i) % STREAMS;
        if (chosen < 0 && ctl_queue[k].size() > 0) chosen = k;
      end
      if (chosen >= 0 && int'($urandom_range(99)) >= ctl_gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= ctl_queue[chosen][0].data;
        s_axis_tlast <= ctl_queue[chosen][0].last;
        s_axis_tuser <= ctl_queue[chosen][0].user;
        s_axis_tdest <= 2'(chosen);
        ctl_turn = (chosen + 1) % STREAMS;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  function automatic bit ctl_idle();
    foreach (ctl_queue[k]) if (ctl_queue[k].size() > 0) return 0;
    return !s_axis_tvalid;
  endfunction

  // REGISTER HOST
  bit reg_busy = 0;
  bit reg_sync_host = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic host_delay();
    if (reg_sync_host) @(posedge core_clk) #(0.2);
    else #(random_real(0.0, 3.0 * period_ns));
  endtask

  task automatic wait_ack(bit level, string what);
    automatic int guard = 0;
    while (reg_ack !== level) begin
      @(posedge core_clk);
      if (++guard > 400) begin
        fail($sformatf("reg_ack did not %s for address 0x%02h", what, reg_addr));
        return;
      end
    end
  endtask

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            input bit immediate = 0);
    while (reg_busy) @(posedge core_clk);
    reg_busy = 1;
    if (!immediate) host_delay();
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    if (!immediate) host_delay();
    reg_req = 1'b1;
    wait_ack(1'b1, "rise");
    rdata = reg_rdata;
    host_delay();
    reg_req = 1'b0;
    wait_ack(1'b0, "fall");
    reg_busy = 0;
  endtask

  task automatic reg_write_word(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read_word(bit [7:0] addr, output bit [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h", addr, what, value, expected));
  endtask

  // Four-phase checks: read data settles one cycle before reg_ack rises, and reg_ack follows reg_req.
  logic reg_ack_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  bit port_checks = 0;

  always @(posedge core_clk) begin
    if (port_checks && rst_n) begin
      if (reg_ack && !reg_ack_before && !reg_req) fail("reg_ack rose while reg_req was low");
      if (reg_ack && !reg_ack_before && reg_rdata !== reg_rdata_before)
        fail("reg_rdata changed in the cycle reg_ack rose");
      if (!reg_ack && reg_ack_before && reg_req) fail("reg_ack fell while reg_req was high");
    end
    reg_ack_before <= reg_ack;
    reg_rdata_before <= reg_rdata;
  end

  // No port may accept or offer a transfer while rst_n is asserted.

  always @(posedge core_clk) begin
    if (port_checks && !rst_n && $realtime > reset_asserted_ns) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low in reset");
      if (m_axis_spec_tvalid !== 1'b0) fail("m_axis_spec_tvalid is not low in reset");
      if (m_axis_blank_tvalid !== 1'b0) fail("m_axis_blank_tvalid is not low in reset");
      if (reg_ack !== 1'b0) fail("reg_ack is not low in reset");
    end
  end

  // SHADOW STATE
  int ctrl_value[STREAMS];
  int detect_value[STREAMS];
  int next_tag[STREAMS];
  bit spec_valid_seen[STREAMS];
  ChannelSet loaded[STREAMS];

  int win_dropped_expected[STREAMS];
  int set_dropped_expected[STREAMS];
  int ctl_errors_expected[STREAMS];
  int pulses_expected[STREAMS];
  bit pulses_known[STREAMS];
  int fillers[STREAMS];
  int filler_lasts[STREAMS];
  int symbols_done[STREAMS];
  int drops_seen[STREAMS];
  int align_expected[STREAMS];
  int samples_seen[STREAMS] = '{default: 0};
  int weighted_seen[STREAMS] = '{default: 0};
  int erased_seen[STREAMS] = '{default: 0};

  function automatic void clear_expectations();
    for (int k = 0; k < STREAMS; k++) begin
      win_dropped_expected[k] = 0;
      set_dropped_expected[k] = 0;
      ctl_errors_expected[k] = 0;
      pulses_expected[k] = 0;
      pulses_known[k] = 1;
      fillers[k] = 0;
      filler_lasts[k] = 0;
      symbols_done[k] = 0;
      drops_seen[k] = 0;
      align_expected[k] = 0;
      next_tag[k] = 0;
      spec_valid_seen[k] = 0;
      ctrl_value[k] = 3;
      detect_value[k] = 'h1830;
      loaded[k] = null;
    end
  endfunction

  // OUTPUT CHECKERS
  RxWindow blank_expect[STREAMS][$];
  bit [31:0] blank_packet[STREAMS][$];
  Position spec_expect[STREAMS][$];
  Position spec_current[STREAMS];
  SymbolResult spec_symbol[STREAMS];
  int spec_bin[STREAMS];
  Position finished[$];
  Position deferred[$];
  bit outputs_checked = 0;
  int spec_ready_percent = 100;
  int blank_ready_percent = 100;
  real spec_hold_until = 0.0;
  real blank_hold_until = 0.0;
  real spec_first_valid[STREAMS];
  localparam int ALIGN_BEATS = 8;

  function automatic string blank_fields(bit [31:0] beat);
    return $sformatf("I=%0d Q=%0d w=%0d e=%0d filler=%0d", sign_extend(beat[11:0], 12),
                     sign_extend(beat[23:12], 12), beat[27:24], beat[28], beat[29]);
  endfunction

  function automatic string spec_fields(bit [63:0] beat);
    return $sformatf("Z=(%0d,%0d) idx=(%0d,%0d) rel=%0d bin=%0d tag=%0d drop=%0d overrun=%0d",
                     sign_extend(beat[15:0], 16), sign_extend(beat[31:16], 16), beat[34:32], beat[37:35],
                     beat[47:40], beat[53:48], beat[61:54], beat[62], beat[63]);
  endfunction

  // The first beats of a window carry weight 15 (no pulse before sample 63), so they equal the raw samples.
  function automatic void resolve_base(int stream, RxWindow window);
    automatic int found = -1;
    automatic int hits = 0;
    automatic int beats = blank_packet[stream].size();
    for (int base = window.base_low; base <= window.base_high; base++) begin
      automatic bit same = (base >= 0);
      for (int j = 0; j < beats && same; j++)
        if (base + j >= window.burst.size() ||
            blank_packet[stream][j] != blanked_beat(window.burst.sample_i[base + j], window.burst.sample_q[base + j], 15))
          same = 0;
      if (same) begin
        found = base;
        hits++;
      end
    end
    if (hits != 1) begin
      fail($sformatf("stream %0d: first %0d blanked beats of a receive window match %0d start points in %0d..%0d",
                     stream, beats, hits, window.base_low, window.base_high));
      return;
    end
    window.base = found;
    window.base_known = 1;
    if (!window.truncatable) window.length = window.burst.size() - found;
    $display("stream %0d: receive window opened at word %0d of the burst", stream, found);
  endfunction

  function automatic void settle_deferred();
    for (int i = deferred.size() - 1; i >= 0; i--) begin
      automatic Position position = deferred[i];
      if (position.window.closed) begin
        automatic bit complete = position.p + 63 < position.window.length;
        if (position.seen_drop && complete)
          fail($sformatf("stream %0d tag %0d: dropped although samples %0d..%0d arrived (window of %0d)",
                         position.stream, position.tag, position.p, position.p + 63, position.window.length));
        if (!position.seen_drop && !complete)
          fail($sformatf("stream %0d tag %0d: ran although the window ended after %0d samples",
                         position.stream, position.tag, position.window.length));
        deferred.delete(i);
      end
    end
  endfunction

  // Words lost to a full lane FIFO leave one gap in the packet. Every place of the gap is tried, and the packet
  // must match the model at one of them.
  function automatic void check_gapped(int stream, RxWindow window);
    automatic int count = blank_packet[stream].size();
    automatic int gap = window.burst.size() - window.base - count;
    automatic bit found = 0;
    for (int start = 0; start <= count && !found; start++) begin
      automatic int sample_i[] = new[count];
      automatic int sample_q[] = new[count];
      automatic BlankerResult blanker;
      automatic bit same = 1;
      for (int n = 0; n < count; n++) begin
        automatic int m = window.base + n + (n >= start ? gap : 0);
        sample_i[n] = window.burst.sample_i[m];
        sample_q[n] = window.burst.sample_q[m];
      end
      blanker = Model::blank_window(sample_i, sample_q, count, window.thr_on, window.thr_off, window.bypass);
      for (int n = 0; n < count && same; n++)
        if (blank_packet[stream][n] != blanked_beat(sample_i[n], sample_q[n], blanker.weight[n])) same = 0;
      found = same;
    end
    if (!found)
      fail($sformatf("stream %0d: %0d blanked beats match no burst with one gap of %0d words", stream, count, gap));
  endfunction

  // Samples lost behind 255 owed fillers leave no placeholder, so the beats after the fillers belong to samples
  // as many places later as were lost.
  function automatic void check_lossy(int stream, RxWindow window);
    automatic int count = blank_packet[stream].size();
    automatic int lost = window.length - count;
    automatic int first = -1;
    automatic int last = -1;
    automatic int errors = 0;
    window.analyze();
    foreach (blank_packet[stream][n])
      if (blank_packet[stream][n][29]) begin
        if (first < 0) first = n;
        last = n;
      end
    if (first < 0 || lost <= 0) begin
      fail($sformatf("stream %0d: %0d fillers and %0d samples lost, expected both", stream, last - first + 1, lost));
      return;
    end
    for (int n = 0; n < count; n++) begin
      automatic bit [31:0] got = blank_packet[stream][n];
      automatic bit [31:0] expected = (n < first) ? window.beat(n) : (n <= last) ? filler_beat() : window.beat(n + lost);
      if (got != expected) begin
        errors++;
        if (errors <= 4)
          $display("MISMATCH stream %0d beat %0d: expected %s, got %s", stream, n, blank_fields(expected),
                   blank_fields(got));
      end
    end
    $display("stream %0d: %0d fillers, then %0d samples lost", stream, last - first + 1, lost);
    fillers[stream] += last - first + 1 + lost;
    pulses_expected[stream] += window.blanker.pulse_count;
    if (errors > 0) fail($sformatf("stream %0d: %0d blanked beats differ from the model", stream, errors));
  endfunction

  function automatic void check_blank_packet(int stream, bit partial);
    automatic RxWindow window = blank_expect[stream][0];
    automatic int count = blank_packet[stream].size();
    automatic int errors = 0;
    automatic int fills = 0;
    if (!partial) void'(blank_expect[stream].pop_front());
    if (!window.base_known) begin
      if (partial) return;
      resolve_base(stream, window);
      if (!window.base_known) return;
    end
    if (window.lossy) begin
      if (!partial) check_lossy(stream, window);
      window.closed = !partial;
      return;
    end
    if (!partial) begin
      if (window.truncatable || !window.length_known) begin
        if (count > window.burst.size() - window.base)
          fail($sformatf("stream %0d: blanked packet of %0d beats, only %0d samples were sent", stream, count,
                         window.burst.size() - window.base));
        window.length = count;
        window.length_known = 1;
        $display("stream %0d: receive window closed after %0d of %0d words", stream, count,
                 window.burst.size() - window.base);
      end else if (count != window.length) begin
        fail($sformatf("stream %0d: blanked packet of %0d beats, expected %0d", stream, count, window.length));
      end
    end
    if (window.gapped && !partial) check_gapped(stream, window);
    if (window.gapped) begin
      window.closed = !partial;
      return;
    end
    if (count > window.length) count = window.length;
    window.analyze();
    for (int n = 0; n < count; n++) begin
      automatic bit [31:0] got = blank_packet[stream][n];
      automatic bit [31:0] expected = window.beat(n);
      samples_seen[stream]++;
      if (expected[27:24] != 15) weighted_seen[stream]++;
      if (expected[28]) erased_seen[stream]++;
      if (got[29]) begin
        fills++;
        if (got != filler_beat()) begin
          errors++;
          if (errors <= 4) $display("MISMATCH stream %0d sample %0d: malformed filler %s", stream, n, blank_fields(got));
        end
      end else if (got != expected) begin
        errors++;
        if (errors <= 4)
          $display("MISMATCH stream %0d sample %0d: expected %s, got %s", stream, n, blank_fields(expected),
                   blank_fields(got));
      end
    end
    fillers[stream] += fills;
    if (!partial && count > 0 && blank_packet[stream][count - 1][29]) filler_lasts[stream]++;
    if (errors > 0) fail($sformatf("stream %0d: %0d blanked beats differ from the model", stream, errors));
    if (!partial) begin
      pulses_expected[stream] += window.blanker.pulse_count;
      window.closed = 1;
      settle_deferred();
    end
  endfunction

  function automatic void blank_beat(int stream, bit [31:0] data, bit last);
    if (blank_expect[stream].size() == 0) begin
      fail($sformatf("stream %0d: blanked beat with no receive window expected (%s)", stream, blank_fields(data)));
      return;
    end
    blank_packet[stream].push_back(data);
    if (!blank_expect[stream][0].base_known && blank_packet[stream].size() == ALIGN_BEATS)
      resolve_base(stream, blank_expect[stream][0]);
    if (last) begin
      check_blank_packet(stream, 0);
      blank_packet[stream].delete();
    end
  endfunction

  function automatic SymbolResult model_symbol(Position position);
    automatic frame_t raw_i, raw_q, weight;
    automatic RxWindow window = position.window;
    if (window.blanker == null || window.blanker.weight.size() != window.length) window.analyze();
    for (int n = 0; n < POINTS; n++) begin
      raw_i[n] = window.raw_i(position.p + n);
      raw_q[n] = window.raw_q(position.p + n);
      weight[n] = window.blanker.weight[position.p + n];
    end
    return Model::reconstruct(raw_i, raw_q, weight, position.channel, position.modulation);
  endfunction

  function automatic void spectrum_beat_in(int stream, bit [63:0] data, bit last);
    automatic Position position = spec_current[stream];
    automatic int bin;
    automatic bit [63:0] expected;
    if (position == null) begin
      if (spec_expect[stream].size() == 0) begin
        fail($sformatf("stream %0d: spectrum beat with no window expected (%s)", stream, spec_fields(data)));
        return;
      end
      position = spec_expect[stream].pop_front();
      position.first_valid_ns = spec_first_valid[stream];
      if (data[62]) begin
        expected = drop_beat(position.tag);
        if (position.outcome == RUN || data != expected || !last)
          fail($sformatf("stream %0d tag %0d: got drop beat %s, expected %s", stream, position.tag,
                         spec_fields(data), position.outcome == RUN ? "a spectrum" : spec_fields(expected)));
        position.seen_drop = 1;
        drops_seen[stream]++;
        if (position.outcome == EITHER) begin
          deferred.push_back(position);
          settle_deferred();
        end
        return;
      end
      if (position.outcome == DROP) begin
        fail($sformatf("stream %0d tag %0d p %0d: expected a drop beat, got %s", stream, position.tag, position.p,
                       spec_fields(data)));
        return;
      end
      spec_symbol[stream] = model_symbol(position);
      spec_current[stream] = position;
      spec_bin[stream] = 0;
      if (position.outcome == EITHER) deferred.push_back(position);
    end
    bin = spec_bin[stream];
    expected = spectrum_beat(spec_symbol[stream], bin, position.tag);

    // A lane soft reset renumbers the samples from 0, so the next receive window can overwrite a window still in
    // flight. Such a packet must carry overrun on every beat, and its values are not checked.
    if (bin == 0 && data[63] && position.outcome == EITHER) begin
      position.overrun = 1;
      $display("stream %0d tag %0d p %0d: overrun after the lane soft reset", stream, position.tag, position.p);
    end
    if (position.overrun) expected = {2'b10, 8'(position.tag), 6'(bin), data[47:0]};

    if (data != expected || last != (bin == 63)) begin
      $display("MISMATCH stream %0d tag %0d p %0d bin %0d: expected %s last=%0d", stream, position.tag, position.p, bin,
               spec_fields(expected), bin == 63);
      $display("MISMATCH stream %0d tag %0d p %0d bin %0d:      got %s last=%0d", stream, position.tag, position.p, bin,
               spec_fields(data), last);
      fail($sformatf("stream %0d tag %0d bin %0d differs from the model", stream, position.tag, bin));
    end
    spec_bin[stream]++;
    if (last || bin == 63) begin
      spec_current[stream] = null;
      symbols_done[stream]++;
      finished.push_back(position);
      settle_deferred();
    end
  endfunction

  // Ready patterns and beat capture on both output ports
  logic spec_valid_before = 1'b0;
  logic spec_ready_before = 1'b0;
  logic [66:0] spec_beat_before = '0;
  logic blank_valid_before = 1'b0;
  logic blank_ready_before = 1'b0;
  logic [34:0] blank_beat_before = '0;

  function automatic bit ready_draw(int percent, real hold_until);
    if ($realtime < hold_until) return 0;
    return int'($urandom_range(99)) < percent;
  endfunction

  always @(posedge core_clk) begin
    if (outputs_checked && rst_n) begin
      if (spec_valid_before && !spec_ready_before &&
          (m_axis_spec_tvalid !== 1'b1 || {m_axis_spec_tid, m_axis_spec_tlast, m_axis_spec_tdata} !== spec_beat_before))
        fail("m_axis_spec beat changed or withdrawn before it was taken");
      if (blank_valid_before && !blank_ready_before &&
          (m_axis_blank_tvalid !== 1'b1 || {m_axis_blank_tid, m_axis_blank_tlast, m_axis_blank_tdata} !== blank_beat_before))
        fail("m_axis_blank beat changed or withdrawn before it was taken");
      if (m_axis_spec_tvalid === 1'b1 && !spec_valid_seen[m_axis_spec_tid]) begin
        spec_valid_seen[m_axis_spec_tid] = 1;
        spec_first_valid[m_axis_spec_tid] = $realtime;
      end
      if (m_axis_spec_tvalid === 1'b1 && m_axis_spec_tready) begin
        spectrum_beat_in(m_axis_spec_tid, m_axis_spec_tdata, m_axis_spec_tlast);
        if (m_axis_spec_tlast) spec_valid_seen[m_axis_spec_tid] = 0;
      end
      if (m_axis_blank_tvalid === 1'b1 && m_axis_blank_tready) begin
        blank_beat(m_axis_blank_tid, m_axis_blank_tdata, m_axis_blank_tlast);
      end
    end
    spec_valid_before <= m_axis_spec_tvalid && rst_n;
    spec_ready_before <= m_axis_spec_tready;
    spec_beat_before <= {m_axis_spec_tid, m_axis_spec_tlast, m_axis_spec_tdata};
    blank_valid_before <= m_axis_blank_tvalid && rst_n;
    blank_ready_before <= m_axis_blank_tready;
    blank_beat_before <= {m_axis_blank_tid, m_axis_blank_tlast, m_axis_blank_tdata};
    m_axis_spec_tready <= ready_draw(spec_ready_percent, spec_hold_until);
    m_axis_blank_tready <= ready_draw(blank_ready_percent, blank_hold_until);
  end

  // Beats taken before the reset are checked as far as they go, and everything in flight is forgotten.
  function automatic void forget_traffic();
    for (int k = 0; k < STREAMS; k++) begin
      if (blank_packet[k].size() > 0 && blank_expect[k].size() > 0) check_blank_packet(k, 1);
      blank_packet[k].delete();
      blank_expect[k].delete();
      spec_expect[k].delete();
      spec_current[k] = null;
      spec_valid_seen[k] = 0;
    end
    deferred.delete();
    ctl_flush();
    clear_expectations();
  endfunction

  // STIMULUS HELPERS
  LaneBurst active_burst[STREAMS];

  function automatic LaneBurst make_burst(int lengths[$], ChannelSet channels[$], int modulation, int impulses,
                                          int radar_trains);
    automatic LaneBurst burst = new;
    automatic int start = 0;
    foreach (lengths[s]) begin
      Stimulus::add_symbol(burst, lengths[s], channels[s < channels.size() ? s : channels.size() - 1], modulation);
      burst.windows.push_back(start + lengths[s] - POINTS);
      start += lengths[s];
    end
    Stimulus::add_symbol(burst, PREFIX, channels[channels.size() - 1], modulation);
    for (int i = 0; i < impulses; i++) Stimulus::add_impulse(burst, random_int(40, burst.size() - 4));
    for (int i = 0; i < radar_trains; i++) Stimulus::add_radar(burst, random_int(60, burst.size() / 2), 3, random_int(90, 160));
    return burst;
  endfunction

  function automatic void symbol_lengths(output int lengths[$], input int symbols, input bit jitter);
    lengths.delete();
    for (int s = 0; s < symbols; s++) lengths.push_back(jitter ? random_int(SYMBOL - 1, SYMBOL + 1) : SYMBOL);
  endfunction

  function automatic RxWindow expect_window(int stream, LaneBurst burst);
    automatic RxWindow window = new;
    window.burst = burst;
    window.length = burst.size();
    window.thr_on = detect_value[stream] & 'hff;
    window.thr_off = (detect_value[stream] >> 8) & 'hff;
    window.bypass = ctrl_value[stream][2];
    blank_expect[stream].push_back(window);
    return window;
  endfunction

  // Each cut word is one to three lane cycles long, or `cycles` if given, and the next frame mark counts it as an
  // alignment error.
  function automatic void push_cuts(int stream, int count, int cycles = 0);
    repeat (count) begin
      automatic LaneWord cut = new;
      cut.burst = null;
      cut.beats = 2 * (cycles > 0 ? cycles : random_int(1, 3));
      cut.data = 24'($urandom());
      lane_feed[stream].push_back(cut);
    end
  endfunction

  // Pushes every word of the burst to the lane, with a cut word after each listed index.
  function automatic RxWindow launch(int stream, LaneBurst burst, int cuts[$] = {});
    automatic RxWindow window = expect_window(stream, burst);
    for (int n = 0; n < burst.size(); n++) begin
      automatic LaneWord word = new;
      word.burst = burst;
      word.data = {12'(burst.sample_q[n]), 12'(burst.sample_i[n])};
      lane_feed[stream].push_back(word);
      foreach (cuts[c]) if (cuts[c] == n) push_cuts(stream, 1);
    end
    active_burst[stream] = burst;
    return window;
  endfunction

  function automatic Position send_position(int stream, int p, RxWindow window, ChannelSet channel, int set_number,
                                            outcome_t outcome, bit lost = 0);
    automatic Position position = new;
    position.stream = stream;
    position.p = p;
    position.tag = next_tag[stream];
    position.window = window;
    position.channel = channel;
    position.modulation = ctrl_value[stream] & 3;
    position.outcome = outcome;
    next_tag[stream] = (next_tag[stream] + 1) % 256;
    ctl_push(stream, {32'd0, 8'(set_number), 8'(position.tag), 16'(p)}, 2'd0, 1'b1);
    if (!lost) spec_expect[stream].push_back(position);
    return position;
  endfunction

  function automatic void send_channel(int stream, ChannelSet channel, int words = POINTS);
    ctl_push(stream, 64'(channel.number), 2'd1, 1'b0);
    for (int k = 0; k < words; k++) ctl_push(stream, channel.word(k), 2'd2, k == words - 1);
  endfunction

  task automatic load_channel(int stream, ChannelSet channel);
    send_channel(stream, channel);
    loaded[stream] = channel;
  endtask

  task automatic wait_launched(LaneBurst burst, int count);
    while (burst.launched() < count) #(period_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Sends each window position once sample p+lead has left the lane, so that the window waits for its samples.
  int feed_epoch[STREAMS] = '{default: 0};

  task automatic feed_positions(int stream, RxWindow window, int first, int last, ChannelSet channel, int lead = 32,
                                outcome_t outcome = RUN);
    automatic int epoch = feed_epoch[stream];
    for (int s = first; s <= last && s < window.burst.windows.size(); s++) begin
      automatic int p = window.burst.windows[s] - window.base;
      while (window.burst.launched() < window.burst.windows[s] + lead + 1 && epoch == feed_epoch[stream]) #(period_ns);
      if (epoch != feed_epoch[stream]) return;
      void'(send_position(stream, p, window, channel, channel.number, outcome));
    end
  endtask

  int feeds_running = 0;

  // A window that opened at an unknown sample gets its positions once its first beats have placed it.
  task automatic start_feed(int stream, RxWindow window, int first, int last, ChannelSet channel, int lead = 32,
                            bit counted = 1);
    if (counted) feeds_running++;
    fork
      begin
        automatic int start = first;
        automatic real limit = $realtime + 20000.0;
        while (!window.base_known && $realtime < limit) #(4 * period_ns);
        if (window.base_known) begin
          while (start <= last && start < window.burst.windows.size() &&
                 (window.burst.windows[start] < window.base ||
                  window.burst.windows[start] + lead + 1 < window.burst.launched()))
            start++;
          feed_positions(stream, window, start, last, channel, lead);
        end
        if (counted) feeds_running--;
      end
    join_none
  endtask

  task automatic wait_feeds();
    while (feeds_running > 0) #(period_ns);
  endtask

  task automatic set_ctrl(int stream, int value);
    ctrl_value[stream] = value;
    reg_write_word(stream_reg(stream, CTRL), value);
  endtask

  function automatic bit traffic_done();
    for (int k = 0; k < STREAMS; k++)
      if (blank_expect[k].size() > 0 || spec_expect[k].size() > 0 || spec_current[k] != null) return 0;
    return ctl_idle() && deferred.size() == 0;
  endfunction

  task automatic wait_done(real timeout_ns);
    automatic real limit = $realtime + timeout_ns;
    while (!traffic_done()) begin
      #(10 * period_ns);
      if ($realtime > limit) begin
        for (int k = 0; k < STREAMS; k++)
          $display("stream %0d: %0d receive windows and %0d window positions still expected", k,
                   blank_expect[k].size(), spec_expect[k].size() + (spec_current[k] != null));
        fail("outputs did not arrive in time");
        return;
      end
    end
  endtask

  task automatic wait_stream_done(int stream, real timeout_ns);
    automatic real limit = $realtime + timeout_ns;
    while (spec_expect[stream].size() > 0 || spec_current[stream] != null || ctl_queue[stream].size() > 0) begin
      #(10 * period_ns);
      if ($realtime > limit) begin
        for (int i = 0; i < spec_expect[stream].size(); i++)
          $display("stream %0d: still expecting tag %0d p %0d (%s)", stream, spec_expect[stream][i].tag,
                   spec_expect[stream][i].p, spec_expect[stream][i].outcome.name());
        fail($sformatf("stream %0d: spectrum packets did not arrive in time", stream));
        return;
      end
    end
  endtask

  function automatic real minimum_reset();
    automatic real length = 64.0;
    if (8.0 * period_ns + 0.1 > length) length = 8.0 * period_ns + 0.1;
    return length;
  endfunction

  // Everything in flight is lost, so the modem forgets it too and no window position outlives the reset.
  task automatic assert_reset();
    reset_asserted_ns = $realtime;
    rst_n = 1'b0;
    port_checks = 1;
    outputs_checked = 1;
    foreach (feed_epoch[k]) feed_epoch[k]++;
    forget_traffic();
  endtask

  task automatic reset_pulse(real length_ns);
    assert_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic start_lanes(real low, real high, real phase_spread);
    for (int k = 0; k < STREAMS; k++) begin
      lane_period[k] = random_real(low, high);
      lane_phase[k] = random_real(0.0, phase_spread);
      lane_shift[k] = 0.0;
    end
    lanes_go = 1;
  endtask

  task automatic start_up(real low = 12.49, real high = 12.51, real phase_spread = 12.5);
    clear_expectations();
    start_lanes(low, high, phase_spread);
    rst_n = 1'b0;
    #(20 * period_ns + random_real(0.0, period_ns));
    rst_n = 1'b1;
    port_checks = 1;
    outputs_checked = 1;
    wait_cycles(8);
  endtask

  // COUNTER CHECKS
  task automatic check_counters(bit check_fillers = 1);
    for (int k = 0; k < STREAMS; k++) begin
      reg_expect(stream_reg(k, WIN_DROPPED), win_dropped_expected[k], $sformatf("WIN_DROPPED[%0d]", k));
      reg_expect(stream_reg(k, SET_DROPPED), set_dropped_expected[k], $sformatf("SET_DROPPED[%0d]", k));
      if (check_fillers)
        reg_expect(stream_reg(k, BLANK_DROPPED), fillers[k], $sformatf("BLANK_DROPPED[%0d]", k));
      if (pulses_known[k])
        reg_expect(stream_reg(k, PULSE_COUNT), pulses_expected[k], $sformatf("PULSE_COUNT[%0d]", k));
      reg_expect(stream_reg(k, SYMBOLS_DONE), symbols_done[k], $sformatf("SYMBOLS_DONE[%0d]", k));
      reg_expect(stream_reg(k, CTL_ERRORS), ctl_errors_expected[k], $sformatf("CTL_ERRORS[%0d]", k));
      reg_expect(REG_LANE_ALIGN_ERR + k, align_expected[k], $sformatf("LANE_ALIGN_ERR[%0d]", k));
    end
  endtask

  task automatic check_no_overflow();
    for (int k = 0; k < STREAMS; k++) reg_expect(REG_LANE_OVERFLOW + k, 0, $sformatf("LANE_OVERFLOW[%0d]", k));
  endtask

  // FIGURES
  function automatic int cycles_between(real from_ns, real to_ns);
    return int'($ceil((to_ns - from_ns) / period_ns - 1.0e-6));
  endfunction

  function automatic int symbol_cycles();
    automatic real worst = 0.0;
    for (int k = 0; k < STREAMS; k++) begin
      automatic real sum = 0.0;
      automatic int count = 0;
      automatic Position previous = null;
      foreach (finished[i]) begin
        automatic Position position = finished[i];
        if (position.stream != k) continue;
        // The first window of a burst meets an idle engine, so steady state starts with the second.
        if (previous != null && previous.window == position.window && previous.p != position.window.burst.windows[0] - position.window.base) begin
          sum += position.first_valid_ns - previous.first_valid_ns;
          count++;
        end
        previous = position;
      end
      if (count > 0 && sum / count / period_ns > worst) worst = sum / count / period_ns;
    end
    return int'(worst + 0.5);
  endfunction

  function automatic int worst_latency();
    automatic int worst = 0;
    foreach (finished[i]) begin
      automatic Position position = finished[i];
      automatic RxWindow window = position.window;
      automatic int latency = cycles_between(window.burst.launch_ns[window.base + position.p + 63], position.first_valid_ns);
      if (latency > worst) worst = latency;
    end
    return worst;
  endfunction

  // END OF RUN
  task automatic finish_run();
    for (int k = 0; k < STREAMS; k++)
      $display("stream %0d: %0d samples, %0d weighted, %0d erased, %0d symbols, %0d drops, %0d fillers", k,
               samples_seen[k], weighted_seen[k], erased_seen[k], symbols_done[k], drops_seen[k], fillers[k]);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    automatic real limit_us = 1500.0;
    #1;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    $finish;
  end

  // RUNS
  `include "pbl_tb_runs.svh"

  initial begin
    #2;
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "jitter": run_jitter();
      "backpressure": run_backpressure();
      "channel": run_channel();
      "drops": run_drops();
      "lane_reset": run_lane_reset();
      "resets": run_resets();
      "registers": run_registers();
      "scan": run_scan();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
