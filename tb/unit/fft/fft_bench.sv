// Drives random frames into one FFT engine and compares every output with the reference flow graph.
module fft_bench #(
  parameter int FFT_WIDTH = 14,
  parameter int FRAMES    = 120
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors,
  output int   frames_checked,
  output int   stopped_cycles
);

  localparam int     TAG_WIDTH  = 8;
  localparam int     MAX_GAP    = 200;
  localparam longint MOST       = (longint'(1) << (FFT_WIDTH - 1)) - 1;
  localparam longint LEAST      = -(longint'(1) << (FFT_WIDTH - 1));
  localparam real    PI         = 3.14159265358979323846;

  typedef longint frame_t [64];

  // ENGINE UNDER TEST
  logic                        in_valid = 1'b0, in_start = 1'b0;
  logic signed [FFT_WIDTH-1:0] in_re = '0, in_im = '0;
  logic        [TAG_WIDTH-1:0] in_tag = '0;
  logic                        out_valid, out_start, busy;
  logic        [5:0]           out_index;
  logic signed [FFT_WIDTH-1:0] out_re, out_im;
  logic        [TAG_WIDTH-1:0] out_tag;

  // The engine runs on a gated clock, enabled by in_valid | busy as in the partition.
  logic gate_enable;
  logic gated_clk;

  always_latch
    if (!clk)
      gate_enable = in_valid | busy;

  assign gated_clk = clk & gate_enable;

  pbl_fft #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_fft (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag),
    .busy      (busy)
  );

  // REFERENCE FLOW GRAPH
  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value);
    return value > MOST ? MOST : value < LEAST ? LEAST : value;
  endfunction

  function automatic longint nearest(real value);
    return value >= 0.0 ? longint'($floor(value + 0.5)) : -longint'($floor(-value + 0.5));
  endfunction

  // The -j form applies to every second block of 2*span. Halved sums are clamped as well, because
  // the difference of opposite full-scale values rounds up to 2^(W-1).
  function automatic void butterflies(ref frame_t re, ref frame_t im, input int span,
                                      input bit scale, input bit rotate_form);
    for (int base = 0; base < 64; base += 2 * span) begin
      bit rotate = rotate_form && ((base / (2 * span)) % 2 == 1);
      for (int i = 0; i < span; i++) begin
        longint a_re = re[base + i], a_im = im[base + i];
        longint b_re = re[base + i + span], b_im = im[base + i + span];
        longint top_re, top_im, bottom_re, bottom_im;
        if (rotate) begin
          top_re = a_re + b_im;  top_im = a_im - b_re;
          bottom_re = a_re - b_im;  bottom_im = a_im + b_re;
        end else begin
          top_re = a_re + b_re;  top_im = a_im + b_im;
          bottom_re = a_re - b_re;  bottom_im = a_im - b_im;
        end
        if (scale) begin
          re[base + i] = sat(rnd(top_re, 1));  im[base + i] = sat(rnd(top_im, 1));
          re[base + i + span] = sat(rnd(bottom_re, 1));  im[base + i + span] = sat(rnd(bottom_im, 1));
        end else begin
          re[base + i] = sat(top_re);  im[base + i] = sat(top_im);
          re[base + i + span] = sat(bottom_re);  im[base + i + span] = sat(bottom_im);
        end
      end
    end
  endfunction

  function automatic void twiddle(ref frame_t re, ref frame_t im, input int p, input int e);
    longint c = nearest(4096.0 * $cos(2.0 * PI * e / 64.0));
    longint s = nearest(4096.0 * $sin(2.0 * PI * e / 64.0));
    longint value_re = re[p], value_im = im[p];
    re[p] = sat(rnd(value_re * c + value_im * s, 12));
    im[p] = sat(rnd(value_im * c - value_re * s, 12));
  endfunction

  function automatic void reference(ref frame_t re, ref frame_t im);
    butterflies(re, im, 32, 1'b1, 1'b0);
    butterflies(re, im, 16, 1'b0, 1'b1);
    for (int p = 0; p < 64; p++)
      twiddle(re, im, p, (p & 15) * (((p >> 5) & 1) + 2 * ((p >> 4) & 1)));
    butterflies(re, im, 8, 1'b1, 1'b0);
    butterflies(re, im, 4, 1'b0, 1'b1);
    for (int p = 0; p < 64; p++)
      twiddle(re, im, p, 4 * (p & 3) * (((p >> 3) & 1) + 2 * ((p >> 2) & 1)));
    butterflies(re, im, 2, 1'b1, 1'b0);
    butterflies(re, im, 1, 1'b0, 1'b1);
  endfunction

  // FRAME CONTENT
  function automatic longint random_sample();
    return longint'($urandom_range(2 ** FFT_WIDTH - 1)) + LEAST;
  endfunction

  function automatic void make_frame(ref frame_t re, ref frame_t im, input int kind);
    int     bin = $urandom_range(63);
    int     spot = $urandom_range(63);
    longint level = random_sample();
    for (int n = 0; n < 64; n++)
      case (kind)
        0: begin re[n] = random_sample(); im[n] = random_sample(); end
        1: begin re[n] = $urandom_range(1) != 0 ? MOST : LEAST; im[n] = $urandom_range(1) != 0 ? MOST : LEAST; end
        2: begin re[n] = level; im[n] = -level - 1; end
        3: begin re[n] = longint'($urandom_range(32)) - 16; im[n] = longint'($urandom_range(32)) - 16; end
        4: begin re[n] = n == spot ? level : 0; im[n] = n == spot ? LEAST : 0; end
        5: begin
          re[n] = sat(nearest(MOST * $cos(2.0 * PI * bin * n / 64.0)));
          im[n] = sat(nearest(MOST * $sin(2.0 * PI * bin * n / 64.0)));
        end
        default: begin re[n] = LEAST; im[n] = LEAST; end
      endcase
  endfunction

  // EXPECTED FRAMES
  typedef struct {
    longint               start_cycle;
    logic [TAG_WIDTH-1:0] tag;
    frame_t               re;
    frame_t               im;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  longint    latency;

  assign latency = longint'(u_fft.FFT_LATENCY);

  always @(posedge clk)
    cycle <= cycle + 1;

  // STIMULUS
  // Inputs change on the falling edge, so the gated clock sees no race with them.
  task automatic drive(bit valid, bit start, longint re, longint im, logic [TAG_WIDTH-1:0] tag);
    in_valid = valid;
    in_start = start;
    in_re    = FFT_WIDTH'(re);
    in_im    = FFT_WIDTH'(im);
    in_tag   = tag;
    @(negedge clk);
  endtask

  initial begin
    frame_t    re, im;
    expected_t entry;
    int        gap, kind, seed;

    // Each width draws its own stream from +seed.
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed * 100 + FFT_WIDTH));

    done = 1'b0;
    @(posedge rst_n);
    repeat (3) @(negedge clk);

    for (int frame = 0; frame < FRAMES; frame++) begin
      gap  = frame < 8 ? 0 : $urandom_range(2) == 0 ? 0 : $urandom_range(MAX_GAP);
      kind = frame < 7 ? frame : $urandom_range(9) > 6 ? $urandom_range(6) : 0;

      // Idle inputs carry noise, including in_start without in_valid.
      repeat (gap)
        drive(1'b0, 1'($urandom_range(1)), longint'($urandom), longint'($urandom), TAG_WIDTH'($urandom));

      make_frame(re, im, kind);
      entry.start_cycle = cycle;
      entry.tag = TAG_WIDTH'($urandom);
      entry.re = re;
      entry.im = im;
      reference(entry.re, entry.im);
      expected.push_back(entry);

      for (int n = 0; n < 64; n++)
        drive(1'b1, n == 0, re[n], im[n], entry.tag);
    end

    drive(1'b0, 1'b0, 0, 0, '0);
    wait (expected.size() == 0);
    repeat (80) @(negedge clk);
    done = 1'b1;
  end

  // CHECKER
  // Outputs and busy are sampled on the falling edge, half a cycle after the engine's registers.
  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("FFT_WIDTH %0d cycle %0d: %s", FFT_WIDTH, cycle, message);
  endfunction

  initial begin
    errors = 0;
    frames_checked = 0;
    stopped_cycles = 0;
  end

  always @(negedge clk)
    if (rst_n) begin
      bit     want_valid, want_busy;
      longint position;

      want_valid = 1'b0;
      want_busy  = 1'b0;
      position   = 0;
      if (!gate_enable)
        stopped_cycles++;

      // busy from the cycle after in_start through the last output
      foreach (expected[i])
        if (cycle > expected[i].start_cycle && cycle <= expected[i].start_cycle + latency + 63)
          want_busy = 1'b1;

      if (expected.size() > 0) begin
        position   = cycle - expected[0].start_cycle - latency;
        want_valid = position >= 0 && position < 64;
      end

      if (out_valid !== want_valid)
        fail($sformatf("out_valid %b, expected %b", out_valid, want_valid));
      if (busy !== want_busy)
        fail($sformatf("busy %b, expected %b", busy, want_busy));

      if (want_valid) begin
        logic signed [FFT_WIDTH-1:0] want_re, want_im;
        want_re = FFT_WIDTH'(expected[0].re[position[5:0]]);
        want_im = FFT_WIDTH'(expected[0].im[position[5:0]]);
        if (out_start !== (position == 0) || out_index !== position[5:0] || out_tag !== expected[0].tag ||
            out_re !== want_re || out_im !== want_im)
          fail($sformatf("position %0d: start %b index %0d tag %h (%0d, %0d), expected tag %h (%0d, %0d)",
                         position, out_start, out_index, out_tag, out_re, out_im,
                         expected[0].tag, want_re, want_im));
        if (position == 63) begin
          void'(expected.pop_front());
          frames_checked++;
        end
      end else if (out_start !== 1'b0) begin
        fail("out_start outside a frame");
      end
    end

endmodule
