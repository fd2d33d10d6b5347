// Unit testbench for the reconstruction unit with a behavioural engine and memories.
`timescale 1ns / 1ps

module tb_pbl_recon;

  parameter  int W            = 14;
  localparam int TAG_WIDTH    = 8;
  parameter  int ENGINE_DELAY = 74;   // in_start to out_start of the stand-in engine
  localparam int TIMEOUT      = 400000;

  typedef int frame_t [64];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.571 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic                 sma_write;
  logic [7:0]           sma_addr;
  logic                 head_valid, head_ready, head_drop, head_pop;
  logic [7:0]           head_address;
  logic                 head_overwritten;
  logic [7:0]           head_tag;
  logic [2:0]           windows_in_flight;
  logic [1:0]           modulation;
  logic                 symbol_done, overrun;
  logic                 smb_en, spa_en, spb_en, chm_en;
  logic [7:0]           smb_addr, spa_addr, spb_addr;
  logic [5:0]           chm_addr;
  logic [31:0]          smb_rdata, spa_wdata, spb_rdata;
  logic [63:0]          chm_rdata;
  logic                 fft_in_valid, fft_in_start;
  logic signed [W-1:0]  fft_in_re, fft_in_im;
  logic [TAG_WIDTH-1:0] fft_in_tag;
  logic                 fft_out_valid, fft_out_start;
  logic [5:0]           fft_out_index;
  logic signed [W-1:0]  fft_out_re, fft_out_im;
  logic [TAG_WIDTH-1:0] fft_out_tag;
  logic [63:0]          spc_tdata;
  logic                 spc_tvalid, spc_tready, spc_tlast;
  logic                 busy;

  pbl_recon #(.FFT_WIDTH(W), .TAG_WIDTH(TAG_WIDTH)) dut (.*);

  // ARITHMETIC OF THE REFERENCE
  function automatic int bitrev6(input int v);
    int r = 0;
    for (int i = 0; i < 6; i++)
      r |= ((v >> i) & 1) << (5 - i);
    return r;
  endfunction

  function automatic longint rnd(input longint v, input int s);
    return (v + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic longint sat(input longint v, input int bits);
    longint hi = (longint'(1) << (bits - 1)) - 1;
    longint lo = -(longint'(1) << (bits - 1));
    return v > hi ? hi : (v < lo ? lo : v);
  endfunction

  function automatic int sext(input longint v, input int bits);
    longint m = longint'(1) << bits;
    longint x = v & (m - 1);
    return int'(x >= (m >> 1) ? x - m : x);
  endfunction

  // Flow graph of the engine, output indexed by position.
  function automatic void butterfly(inout int a_re, inout int a_im, inout int b_re, inout int b_im,
                                    input bit scale, input bit rotate);
    longint t_re, t_im, u_re, u_im;
    if (rotate) begin
      t_re = a_re + b_im; t_im = a_im - b_re;
      u_re = a_re - b_im; u_im = a_im + b_re;
    end else begin
      t_re = a_re + b_re; t_im = a_im + b_im;
      u_re = a_re - b_re; u_im = a_im - b_im;
    end
    if (scale) begin
      a_re = int'(rnd(t_re, 1)); a_im = int'(rnd(t_im, 1));
      b_re = int'(rnd(u_re, 1)); b_im = int'(rnd(u_im, 1));
    end else begin
      a_re = int'(sat(t_re, W)); a_im = int'(sat(t_im, W));
      b_re = int'(sat(u_re, W)); b_im = int'(sat(u_im, W));
    end
  endfunction

  function automatic void twiddle(inout int v_re, inout int v_im, input int e);
    longint c, s, r, i;
    c = longint'($rtoi($floor(4096.0 * $cos(2.0 * 3.14159265358979323846 * e / 64.0) + 0.5)));
    s = longint'($rtoi($floor(4096.0 * $sin(2.0 * 3.14159265358979323846 * e / 64.0) + 0.5)));
    r = sat(rnd(v_re * c + v_im * s, 12), W);
    i = sat(rnd(v_im * c - v_re * s, 12), W);
    v_re = int'(r);
    v_im = int'(i);
  endfunction

  function automatic void fft64(input frame_t in_re, input frame_t in_im,
                                output frame_t out_re, output frame_t out_im);
    frame_t v_re, v_im;
    v_re = in_re;
    v_im = in_im;
    for (int i = 0; i < 32; i++)
      butterfly(v_re[i], v_im[i], v_re[i+32], v_im[i+32], 1'b1, 1'b0);
    for (int b = 0; b < 64; b += 32)
      for (int i = 0; i < 16; i++)
        butterfly(v_re[b+i], v_im[b+i], v_re[b+i+16], v_im[b+i+16], 1'b0, b == 32);
    for (int p = 0; p < 64; p++)
      twiddle(v_re[p], v_im[p], (p & 15) * (((p >> 5) & 1) + 2 * ((p >> 4) & 1)));
    for (int b = 0; b < 64; b += 16)
      for (int i = 0; i < 8; i++)
        butterfly(v_re[b+i], v_im[b+i], v_re[b+i+8], v_im[b+i+8], 1'b1, 1'b0);
    for (int b = 0; b < 64; b += 8)
      for (int i = 0; i < 4; i++)
        butterfly(v_re[b+i], v_im[b+i], v_re[b+i+4], v_im[b+i+4], 1'b0, ((b >> 3) & 1) == 1);
    for (int p = 0; p < 64; p++)
      twiddle(v_re[p], v_im[p], 4 * (p & 3) * (((p >> 3) & 1) + 2 * ((p >> 2) & 1)));
    for (int b = 0; b < 64; b += 4)
      for (int i = 0; i < 2; i++)
        butterfly(v_re[b+i], v_im[b+i], v_re[b+i+2], v_im[b+i+2], 1'b1, 1'b0);
    for (int b = 0; b < 64; b += 2)
      butterfly(v_re[b], v_im[b], v_re[b+1], v_im[b+1], 1'b0, ((b >> 1) & 1) == 1);
    out_re = v_re;
    out_im = v_im;
  endfunction

  function automatic int refill(input int r, input int w, input int x);
    int g = (w == 15) ? 16 : w;
    return int'(rnd(longint'(g) * r + longint'(16 - g) * x, 4));
  endfunction

  function automatic void slice(input int z, input int m, output int idx, output int d);
    if (m == 1) begin
      idx = 0;
      d   = 0;
    end else begin
      idx = (z + m * 128) >>> 8;
      if (idx < 0) idx = 0;
      if (idx > m - 1) idx = m - 1;
      d = (2 * idx - m + 1) * 128;
    end
  endfunction

  // TEST STIMULUS STATE
  logic [31:0] sample_mem  [256];
  logic [31:0] spectrum_mem[256];
  logic [63:0] channel_mem [64];

  typedef struct {
    int     p;                          // sample memory address of the first sample
    int     tag;
    bit     drop;
    int     mod;
    longint ready_cycle;
    bit     overwritten;                // first sample already overwritten at the start
    bit     overrun;
  } window_t;

  window_t queue[$];

  typedef struct {
    logic [63:0] data;
    bit          last;
  } beat_t;

  beat_t expected_beats[$];

  // Per window, the expected engine input and slot contents of its seven frames.
  typedef struct {
    int     tag;
    int     p;
    frame_t engine_re [7];
    frame_t engine_im [7];
    logic [31:0] slot_word [7][64];
  } flight_t;

  localparam int MAX_FLIGHTS = 64;

  flight_t flights[$];                          // started windows in start order
  int      slot_flight [4];                     // index into flights, -1 when free
  longint  pop_cycle         [MAX_FLIGHTS];
  longint  write_done        [MAX_FLIGHTS][7];  // cycle of the last write of each frame
  int      frames_in         [MAX_FLIGHTS];
  int      writes            [MAX_FLIGHTS];
  longint  first_final_write [MAX_FLIGHTS];
  longint  first_beat        [MAX_FLIGHTS];
  longint  ready_cycle       [MAX_FLIGHTS];
  longint  frame_issue       [MAX_FLIGHTS][7];  // first read of each frame
  longint  frame_engine      [MAX_FLIGHTS][7];  // in_start of each frame

  // REFERENCE MODEL
  function automatic void model_window(input window_t window, inout flight_t flight);
    frame_t r_re, r_im, weight, x_re, x_im, y_re, y_im, o_re, o_im, s_re, s_im;
    int     m_re, m_im;
    m_re = (window.mod == 0) ? 2 : (1 << window.mod);
    m_im = (window.mod == 0) ? 1 : (1 << window.mod);
    for (int n = 0; n < 64; n++) begin
      logic [31:0] word = sample_mem[(window.p + n) & 255];
      r_re[n]   = sext(word[11:0], 12);
      r_im[n]   = sext(word[23:12], 12);
      weight[n] = int'(word[27:24]);
      x_re[n]   = 0;
      x_im[n]   = 0;
    end

    for (int round = 0; round < 4; round++) begin
      int frame = 2 * round;
      for (int n = 0; n < 64; n++) begin
        y_re[n] = refill(r_re[n], weight[n], x_re[n]);
        y_im[n] = refill(r_im[n], weight[n], x_im[n]);
      end
      flight.engine_re[frame] = y_re;
      flight.engine_im[frame] = y_im;
      fft64(y_re, y_im, o_re, o_im);

      for (int pos = 0; pos < 64; pos++) begin
        int k = bitrev6(pos);
        logic [63:0] channel = channel_mem[k];
        longint h_re = sext(channel[15:0], 16), h_im = sext(channel[31:16], 16);
        longint g_re = sext(channel[47:32], 16), g_im = sext(channel[63:48], 16);
        int z_re = int'(sat(rnd(o_re[pos] * g_re - o_im[pos] * g_im, 12), 12));
        int z_im = int'(sat(rnd(o_re[pos] * g_im + o_im[pos] * g_re, 12), 12));
        int idx_re, idx_im, d_re, d_im;
        slice(z_re, m_re, idx_re, d_re);
        slice(z_im, m_im, idx_im, d_im);
        if (round == 3) begin
          int err = ((z_re > d_re) ? z_re - d_re : d_re - z_re) + ((z_im > d_im) ? z_im - d_im : d_im - z_im);
          int rel = 255 - (((err >> 1) > 255) ? 255 : (err >> 1));
          flight.slot_word[6][k] = {rel[7:0], z_im[11:0], z_re[11:0]};
        end else begin
          s_re[k] = int'(sat(rnd(longint'(d_re) * h_re - longint'(d_im) * h_im, 12), W));
          s_im[k] = int'(sat(rnd(longint'(d_re) * h_im + longint'(d_im) * h_re, 12), W));
          flight.slot_word[frame][k] = {16'(s_im[k]), 16'(s_re[k])};
        end
      end
      if (round == 3)
        break;

      for (int k = 0; k < 64; k++) begin
        y_re[k] = s_re[k];
        y_im[k] = int'(sat(-s_im[k], W));
      end
      flight.engine_re[frame+1] = y_re;
      flight.engine_im[frame+1] = y_im;
      fft64(y_re, y_im, o_re, o_im);
      for (int pos = 0; pos < 64; pos++) begin
        int n = bitrev6(pos);
        x_re[n] = o_re[pos];
        x_im[n] = int'(sat(-o_im[pos], W));
        flight.slot_word[frame+1][n] = {16'(x_im[n]), 16'(x_re[n])};
      end
    end

    for (int k = 0; k < 64; k++) begin
      logic [31:0] word = flight.slot_word[6][k];
      int z_re = sext(word[11:0], 12), z_im = sext(word[23:12], 12);
      int idx_re, idx_im, d_re, d_im;
      beat_t beat;
      slice(z_re, m_re, idx_re, d_re);
      slice(z_im, m_im, idx_im, d_im);
      beat.data = {window.overrun, 1'b0, 8'(window.tag), 6'(k), word[31:24], 2'b00, 3'(idx_im), 3'(idx_re),
                   16'(z_im), 16'(z_re)};
      beat.last = (k == 63);
      expected_beats.push_back(beat);
    end
  endfunction

  // MEMORIES
  logic       smb_req, chm_req, spa_req, spb_req;
  logic [7:0] smb_req_addr, spa_req_addr, spb_req_addr;
  logic [5:0] chm_req_addr;
  logic [31:0] spa_req_data, smb_dout, spb_dout;
  logic [63:0] chm_dout;

  always @(posedge clk) begin
    smb_req      <= smb_en;
    smb_req_addr <= smb_addr;
    spa_req      <= spa_en;
    spa_req_addr <= spa_addr;
    spa_req_data <= spa_wdata;
    spb_req      <= spb_en;
    spb_req_addr <= spb_addr;
    chm_req      <= chm_en;
    chm_req_addr <= chm_addr;

    if (smb_req) smb_dout <= sample_mem[smb_req_addr];
    if (spb_req) spb_dout <= spectrum_mem[spb_req_addr];
    if (chm_req) chm_dout <= channel_mem[chm_req_addr];
    if (spa_req) spectrum_mem[spa_req_addr] <= spa_req_data;

    smb_rdata <= smb_dout;
    spb_rdata <= spb_dout;
    chm_rdata <= chm_dout;

    if (rst_n && spa_en && spb_en && spa_addr == spb_addr)
      $error("spectrum memory: read and write of address %0d in one cycle", spa_addr);
  end

  // ENGINE STAND-IN
  typedef struct {
    longint start;
    int     tag;
    frame_t re;
    frame_t im;
  } engine_frame_t;

  engine_frame_t engine_out[$];
  frame_t  collect_re, collect_im;
  int      collect_count = 64;
  int      collect_tag;
  longint  collect_start = -1000;

  always @(posedge clk) begin
    fft_out_valid <= 1'b0;
    fft_out_start <= 1'b0;
    if (rst_n && fft_in_valid) begin
      if (fft_in_start) begin
        if (collect_count != 64) $error("engine: frame restarted after %0d samples", collect_count);
        if (cycle - collect_start < 64) $error("engine: frames start %0d cycles apart", cycle - collect_start);
        collect_count = 0;
        collect_start = cycle;
        collect_tag   = fft_in_tag;
      end else if (collect_count == 64) begin
        $error("engine: in_valid without in_start");
      end else if (fft_in_tag != collect_tag) begin
        $error("engine: tag changed inside a frame");
      end
      if (collect_count < 64) begin
        collect_re[collect_count] = fft_in_re;
        collect_im[collect_count] = fft_in_im;
        collect_count++;
        if (collect_count == 64) begin
          engine_frame_t f;
          f.start = collect_start + ENGINE_DELAY;
          f.tag   = collect_tag;
          fft64(collect_re, collect_im, f.re, f.im);
          engine_out.push_back(f);
          frame_entered(collect_start, collect_tag, collect_re, collect_im);
        end
      end
    end else if (rst_n && collect_count != 64 && collect_count != 0) begin
      $error("engine: gap inside a frame after %0d samples", collect_count);
    end

    if (engine_out.size() > 0 && cycle + 1 >= engine_out[0].start) begin
      int pos;
      pos = int'(cycle + 1 - engine_out[0].start);
      fft_out_valid <= 1'b1;
      fft_out_start <= pos == 0;
      fft_out_index <= 6'(pos);
      fft_out_re    <= W'(engine_out[0].re[pos]);
      fft_out_im    <= W'(engine_out[0].im[pos]);
      fft_out_tag   <= TAG_WIDTH'(engine_out[0].tag);
      if (pos == 63)
        void'(engine_out.pop_front());
    end
  end

  // READ TRACE
  // Sample reads and the engine input reads of spectrum port B are kept in order and
  // matched to each frame when it has entered the engine.
  typedef struct {
    longint cycle;
    int     addr;
  } read_t;

  read_t smb_reads[$], spb_reads[$];
  int    errors = 0;
  int    frame_count = 0;
  int    frames_checked = 0;
  int    contested_picks = 0;   // frames issued while a younger window was also ready
  int    most_in_flight = 0;

  always @(posedge clk)
    if (rst_n) begin
      read_t request;
      request.cycle = cycle;
      if (smb_en) begin
        request.addr = smb_addr;
        smb_reads.push_back(request);
      end
      if (spb_en && !dut.drain_read) begin
        request.addr = spb_addr;
        spb_reads.push_back(request);
      end
    end

  function automatic void fail(input string msg);
    errors++;
    $error("%s", msg);
  endfunction

  // FRAME CHECKS
  // Checks a frame that has entered the engine: its place in the window's chain, the
  // addresses it read, its data, the wait after the previous frame and the oldest-first
  // rule against every older window.
  function automatic void frame_entered(input longint start, input int tag, input frame_t re, input frame_t im);
    int     slot  = tag & 3;
    int     frame = (tag >> 2) & 7;
    int     fi    = slot_flight[slot];
    longint issue = -1;
    longint earliest;
    read_t  request;
    frame_count++;
    if (fi < 0) begin
      fail($sformatf("frame %0d on free slot %0d", frame, slot));
      return;
    end
    if (frame != frames_in[fi])
      fail($sformatf("window %0d: frame %0d entered, %0d expected", flights[fi].tag, frame, frames_in[fi]));
    frames_in[fi]++;
    frame_engine[fi][frame] = start;

    if ((frame % 2 == 0 && smb_reads.size() < 64) || (frame != 0 && spb_reads.size() < 64)) begin
      fail($sformatf("window %0d frame %0d entered the engine without its reads", flights[fi].tag, frame));
      return;
    end
    if (frame % 2 == 0)
      for (int n = 0; n < 64; n++) begin
        request = smb_reads.pop_front();
        if (n == 0) issue = request.cycle;
        if (request.addr != ((flights[fi].p + n) & 255))
          fail($sformatf("window %0d frame %0d: sample read %0d at %0d", flights[fi].tag, frame, n, request.addr));
      end
    if (frame != 0)
      for (int n = 0; n < 64; n++) begin
        request = spb_reads.pop_front();
        if (n == 0) begin
          if (issue >= 0 && issue != request.cycle)
            fail("sample and spectrum reads of a frame do not start together");
          issue = request.cycle;
        end
        if (request.addr != slot * 64 + n)
          fail($sformatf("window %0d frame %0d: spectrum read %0d at %0d", flights[fi].tag, frame, n, request.addr));
      end

    for (int n = 0; n < 64; n++)
      if (re[n] != flights[fi].engine_re[frame][n] || im[n] != flights[fi].engine_im[frame][n]) begin
        fail($sformatf("window %0d frame %0d: engine input %0d is (%0d,%0d), expected (%0d,%0d)",
                       flights[fi].tag, frame, n, re[n], im[n],
                       flights[fi].engine_re[frame][n], flights[fi].engine_im[frame][n]));
        break;
      end

    frame_issue[fi][frame] = issue;
    earliest = (frame == 0) ? pop_cycle[fi] + 2 : write_done[fi][frame-1] + 1;
    if (frame > 0 && write_done[fi][frame-1] < 0)
      fail($sformatf("window %0d frame %0d read before its previous frame was written", flights[fi].tag, frame));
    else if (issue < earliest)
      fail($sformatf("window %0d frame %0d read at %0d, ready at %0d", flights[fi].tag, frame, issue, earliest));

    for (int j = 0; j < fi; j++) begin
      int f = frames_in[j];
      longint ready_at;
      if (f >= 7) continue;
      if (f == 0) ready_at = pop_cycle[j] + 2;
      else if (write_done[j][f-1] < 0) continue;
      else ready_at = write_done[j][f-1] + 1;
      if (ready_at <= issue)
        fail($sformatf("window %0d frame %0d issued at %0d while older window %0d was ready at %0d",
                       flights[fi].tag, frame, issue, flights[j].tag, ready_at));
    end
    for (int j = fi + 1; j < flights.size(); j++) begin
      int f = frames_in[j];
      if (f >= 7) continue;
      if ((f == 0 && pop_cycle[j] + 2 <= issue) || (f > 0 && write_done[j][f-1] >= 0 && write_done[j][f-1] + 1 <= issue))
        contested_picks++;
    end
    frames_checked++;
  endfunction

  // SLOT WRITE CHECKS
  int started_count = 0;
  int finished_count = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (int'(windows_in_flight) > most_in_flight)
        most_in_flight = int'(windows_in_flight);
      if (int'(windows_in_flight) != started_count - finished_count)
        fail($sformatf("windows_in_flight %0d, expected %0d", windows_in_flight, started_count - finished_count));

      if (dut.u_drain.slot_free)
        slot_flight[dut.u_drain.drain_slot] = -1;

      if (spa_en) begin
        int slot, fi;
        slot = spa_addr[7:6];
        fi   = slot_flight[slot];
        if (fi < 0) begin
          fail($sformatf("write to free slot %0d", slot));
        end else begin
          int frame, pos, addr;
          frame = writes[fi] / 64;
          pos   = writes[fi] % 64;
          addr  = bitrev6(pos);
          if (spa_addr[5:0] != 6'(addr))
            fail($sformatf("window %0d frame %0d: write %0d at address %0d", flights[fi].tag, frame, pos, spa_addr[5:0]));
          else if (spa_wdata != flights[fi].slot_word[frame][addr])
            fail($sformatf("window %0d frame %0d: slot word %0d is %h, expected %h", flights[fi].tag, frame,
                           addr, spa_wdata, flights[fi].slot_word[frame][addr]));
          if (frame == 6 && pos == 0)
            first_final_write[fi] = cycle;
          if (pos == 63) begin
            write_done[fi][frame] = cycle;
            if (frame == 6)
              finished_count <= finished_count + 1;
          end
          writes[fi]++;
        end
      end
    end

  // WINDOW QUEUE STAND-IN
  function automatic void start_flight(input window_t window);
    flight_t flight;
    int     fi = flights.size();
    flight.tag = window.tag;
    flight.p   = window.p;
    pop_cycle[fi]         = cycle;
    ready_cycle[fi]       = window.ready_cycle;
    frames_in[fi]         = 0;
    writes[fi]            = 0;
    first_final_write[fi] = -1;
    first_beat[fi]        = -1;
    for (int f = 0; f < 7; f++)
      write_done[fi][f] = -1;
    model_window(window, flight);
    flights.push_back(flight);
    for (int s = 0; s < 4; s++)
      if (dut.u_sched.next_slot == 2'(s)) begin
        if (slot_flight[s] >= 0) fail("window started into a busy slot");
        slot_flight[s] = flights.size() - 1;
      end
  endfunction

  always @(posedge clk)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
      head_drop  <= 1'b0;
    end else begin
      if (head_pop) begin
        if (queue.size() == 0) begin
          fail("head_pop with an empty queue");
        end else begin
          window_t window;
          window = queue.pop_front();
          if (!window.drop && !(head_ready && cycle >= window.ready_cycle))
            fail($sformatf("window %0d started before it was ready", window.tag));
          if (window.drop) begin
            beat_t beat;
            beat.data = {1'b0, 1'b1, 8'(window.tag), 54'd0};
            beat.last = 1'b1;
            expected_beats.push_back(beat);
          end else begin
            start_flight(window);
            started_count <= started_count + 1;
          end
        end
      end
      if (queue.size() > 0) begin
        head_valid <= 1'b1;
        head_address     <= 8'(queue[0].p);
        head_overwritten <= queue[0].overwritten;
        head_tag   <= 8'(queue[0].tag);
        head_drop  <= queue[0].drop;
        head_ready <= !queue[0].drop && cycle + 1 >= queue[0].ready_cycle;
        modulation <= 2'(queue[0].mod);
      end else begin
        head_valid <= 1'b0;
        head_ready <= 1'b0;
        head_drop  <= 1'b0;
      end
    end

  // SPECTRUM STREAM CHECKS
  int     beats_seen = 0;
  int     symbols_done = 0;
  int     overruns = 0;
  bit     random_ready = 0;
  logic [63:0] held_data;
  bit     held = 0;
  longint first_beat_delay_max = 0;
  longint first_beat_delay_min = 1 << 30;

  always @(posedge clk)
    if (!rst_n) begin
      spc_tready <= 1'b1;
    end else begin
      if (held && (!spc_tvalid || spc_tdata != held_data))
        fail("spectrum beat changed while it was held");
      held      = spc_tvalid && !spc_tready;
      held_data = spc_tdata;

      if (spc_tvalid && spc_tready) begin
        beat_t beat;
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected beat %h", spc_tdata));
        end else begin
          beat = expected_beats.pop_front();
          if (spc_tdata != beat.data || spc_tlast != beat.last)
            fail($sformatf("beat %h last %0b, expected %h last %0b", spc_tdata, spc_tlast, beat.data, beat.last));
        end
        beats_seen++;
      end

      if (spc_tvalid && !spc_tdata[62] && spc_tdata[53:48] == 6'd0)
        for (int i = 0; i < flights.size(); i++)
          if (flights[i].tag == int'(spc_tdata[61:54]) && first_beat[i] < 0
              && first_final_write[i] >= 0) begin
            longint delay;
            first_beat[i] = cycle;
            delay = cycle - first_final_write[i];
            if (delay > first_beat_delay_max) first_beat_delay_max = delay;
            if (delay < first_beat_delay_min) first_beat_delay_min = delay;
          end

      if (symbol_done) symbols_done++;
      if (overrun) overruns++;
      spc_tready <= random_ready ? 1'($urandom_range(0, 2) != 0) : 1'b1;
    end

  // TEST PHASES

  // Port A writes at consecutive addresses, two cycles apart. They only mark
  // windows overrun, the sample memory model keeps its contents.
  task automatic write_samples(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      sma_write <= 1'b1;
      sma_addr  <= 8'(first + i);
      @(posedge clk);
      sma_write <= 1'b0;
      @(posedge clk);
    end
  endtask

  always @(posedge clk)
    if (rst_n && smb_en && sma_write && smb_addr == sma_addr)
      fail($sformatf("sample read on address %0d while port A writes it", smb_addr));

  int channel_scale = 6000;

  task automatic fill_memories(input int seed);
    void'($urandom(seed));
    for (int a = 0; a < 256; a++) begin
      int w = $urandom_range(0, 9);
      logic [3:0] weight = (w < 5) ? 4'd15 : 4'(2 * $urandom_range(0, 7));
      sample_mem[a] = {3'b000, weight == 0, weight, 12'($urandom), 12'($urandom)};
    end
    for (int k = 0; k < 64; k++) begin
      int h_re = $urandom_range(0, 16000) - 8000;
      int h_im = $urandom_range(0, 16000) - 8000;
      int g_re = $urandom_range(0, 2 * channel_scale) - channel_scale;
      int g_im = $urandom_range(0, 2 * channel_scale) - channel_scale;
      if (k == 5) begin h_re = -32768; g_re = 32767; end
      if (k == 9) begin h_re = -32768; h_im = 32767; end
      if (k == 17) begin h_re = 32767; h_im = 32767; end
      channel_mem[k] = {16'(g_im), 16'(g_re), 16'(h_im), 16'(h_re)};
    end
  endtask

  task automatic add_window(input int p, input int tag, input int mod, input longint ready_in, input bit drop = 0,
                            input bit overrun_expected = 0, input bit overwritten = 0);
    window_t window;
    window.p = p;
    window.tag = tag;
    window.mod = mod;
    window.drop = drop;
    window.ready_cycle = cycle + ready_in;
    window.overrun = overrun_expected;
    window.overwritten = overwritten;
    queue.push_back(window);
  endtask

  task automatic wait_idle(input string name);
    longint t0 = cycle;
    do @(posedge clk);
    while ((queue.size() != 0 || expected_beats.size() != 0 || busy) && cycle - t0 < TIMEOUT);
    repeat (4) @(posedge clk);
    if (queue.size() != 0 || expected_beats.size() != 0 || busy)
      fail($sformatf("%s: not finished after %0d cycles (queue %0d, beats %0d, busy %0b)", name,
                     TIMEOUT, queue.size(), expected_beats.size(), busy));
    $display("phase %s: done at cycle %0d, frames %0d, beats %0d, errors %0d", name, cycle, frames_checked,
             beats_seen, errors);
  endtask

  initial begin
    longint t_ready;
    for (int s = 0; s < 4; s++) slot_flight[s] = -1;
    sma_write = 1'b0;
    sma_addr  = '0;
    modulation = 2'd3;
    fft_out_index = '0;
    fft_out_re = '0;
    fft_out_im = '0;
    fft_out_tag = '0;
    fill_memories(1);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // One window, uncontended
    add_window(200, 1, 3, 0);
    t_ready = cycle;
    wait_idle("single");
    if (first_beat[0] - first_final_write[0] != 2)
      fail($sformatf("first beat %0d cycles after the first final write",
                     first_beat[0] - first_final_write[0]));
    $display("single window: ready to first beat %0d cycles, first final write to first beat %0d cycles",
             first_beat[0] - t_ready, first_beat[0] - first_final_write[0]);
    $display("  pop to first read %0d", frame_issue[0][0] - pop_cycle[0]);
    for (int f = 0; f < 7; f++)
      $display("  frame %0d: read to engine %0d, engine to last write %0d, last write to next read %0d", f,
               frame_engine[0][f] - frame_issue[0][f], write_done[0][f] - frame_engine[0][f],
               (f < 6) ? frame_issue[0][f+1] - write_done[0][f] : first_beat[0] - write_done[0][f]);

    // Two windows one symbol apart, then three closer together
    fill_memories(2);
    add_window(16, 2, 1, 0);
    add_window(96, 3, 2, 560);
    wait_idle("two");
    add_window(10, 4, 0, 0);
    add_window(90, 5, 3, 150);
    add_window(170, 6, 2, 300);
    wait_idle("three");

    // Drop record between two windows
    add_window(30, 7, 3, 0);
    add_window(0, 8, 3, 0, 1);
    add_window(110, 9, 1, 200);
    wait_idle("drop");

    // Backpressure, four slots full, drops in between and sample addresses that wrap
    fill_memories(3);
    random_ready = 1;
    add_window(1000, 10, 3, 0);
    add_window(1050, 11, 2, 40);
    add_window(0, 12, 0, 0, 1);
    add_window(1100, 13, 1, 80);
    add_window(1150, 14, 0, 120);
    add_window(0, 15, 0, 0, 1);
    add_window(1180, 16, 3, 160);
    add_window(1010, 17, 2, 200);
    wait_idle("backpressure");
    random_ready = 0;

    // Overrun: writes from address 230 on reach 99, the address before window 18's
    // first sample, while it runs. Window 19 at 160 is not reached.
    add_window(100, 18, 3, 0, 0, 1);
    add_window(160, 19, 3, 0, 0, 0);
    repeat (300) @(posedge clk);
    write_samples(230, 126);
    wait_idle("overrun");
    if (overruns != 1)
      fail($sformatf("%0d overrun pulses, expected 1", overruns));

    // Overrun through the address wrap
    add_window(72, 20, 2, 0, 0, 1);
    repeat (200) @(posedge clk);
    write_samples(136, 192);
    wait_idle("address wrap");
    if (overruns != 2)
      fail($sformatf("%0d overrun pulses, expected 2", overruns));

    // First sample overwritten before the window started
    add_window(30, 21, 1, 0, 0, 1, 1);
    wait_idle("overwritten");
    if (overruns != 3)
      fail($sformatf("%0d overrun pulses, expected 3", overruns));

    // Sustained load: one window per 80 samples with a jitter of one sample, samples
    // arriving one per 7 cycles and each window ready 8 samples after its last.
    begin
      longint t0, latency_max;
      int     first, p;
      t0          = cycle;
      first       = flights.size();
      p           = 0;
      latency_max = 0;
      fill_memories(4);
      for (int i = 0; i < 16; i++) begin
        add_window(p & 16'hffff, 32 + i, i % 4, (p + 72) * 7);
        queue[queue.size()-1].ready_cycle = t0 + (p + 72) * 7;
        p += 79 + $urandom_range(0, 2);
      end
      wait_idle("sustained");
      for (int i = first; i < flights.size(); i++) begin
        if (first_beat[i] - ready_cycle[i] > latency_max)
          latency_max = first_beat[i] - ready_cycle[i];
        if ($test$plusargs("latencies")) begin
          $display("  window %0d: ready at %0d, first beat after %0d", flights[i].tag, ready_cycle[i] - t0,
                   first_beat[i] - ready_cycle[i]);
          for (int f = 0; f < 7; f++)
            $display("    frame %0d read %0d last write %0d", f, frame_issue[i][f] - t0, write_done[i][f] - t0);
        end
      end
      $display("sustained: ready to first beat at most %0d cycles, first beats %0d cycles apart on average",
               latency_max, (first_beat[flights.size()-1] - first_beat[first]) / (flights.size() - 1 - first));
      if (latency_max > 1100)
        fail("sustained latency above 1100 cycles");
    end

    if (symbols_done != 34)
      fail($sformatf("%0d symbol_done pulses, expected 34", symbols_done));
    if (smb_reads.size() != 0 || spb_reads.size() != 0)
      fail("reads left over that no frame used");
    $display("frames %0d, beats %0d, first beat after first final write %0d..%0d cycles",
             frames_checked, beats_seen, first_beat_delay_min, first_beat_delay_max);
    $display("most windows in flight %0d, frames issued against a younger ready window %0d",
             most_in_flight, contested_picks);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(TIMEOUT * 20ns);
    $fatal(1, "global timeout");
  end

endmodule
