package pbl_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pbl_model_pkg::*;

  localparam int STREAMS = 4;
  localparam int SYMBOL = 80;
  localparam int PREFIX = 16;
  localparam real PI = 3.14159265358979323846;

  typedef enum int {RUN, DROP, EITHER} outcome_t;

  // Words one lane sends back to back, as the AFE produces them
  class LaneBurst;
    int sample_i[$];
    int sample_q[$];
    real launch_ns[$];     // data change of the last beat of each word
    int windows[$];        // window positions in burst numbering

    function int size();
      return sample_i.size();
    endfunction

    function int launched();
      return launch_ns.size();
    endfunction
  endclass

  // One slot of the lane feed, a whole word of a burst or a cut word of even length
  class LaneWord;
    LaneBurst burst;
    int beats = 8;
    bit [23:0] data;
  endclass

  // One receive window as the partition numbers it
  class RxWindow;
    LaneBurst burst;
    int base = 0;
    bit base_known = 1;
    int base_low;
    int base_high;
    int length;
    bit length_known = 1;
    bit truncatable = 0;
    bit gapped = 0;        // one run of words lost to a full lane FIFO
    bit lossy = 0;         // samples lost behind 255 owed fillers
    int thr_on = 'h30;
    int thr_off = 'h18;
    bit bypass = 0;
    BlankerResult blanker;
    bit closed = 0;

    function void analyze();
      int count = length;
      int sample_i[];
      int sample_q[];
      sample_i = new[count];
      sample_q = new[count];
      for (int n = 0; n < count; n++) begin
        sample_i[n] = burst.sample_i[base + n];
        sample_q[n] = burst.sample_q[base + n];
      end
      blanker = Model::blank_window(sample_i, sample_q, count, thr_on, thr_off, bypass);
    endfunction

    function int raw_i(int n);
      return burst.sample_i[base + n];
    endfunction

    function int raw_q(int n);
      return burst.sample_q[base + n];
    endfunction

    function bit [31:0] beat(int n);
      return blanked_beat(raw_i(n), raw_q(n), blanker.weight[n]);
    endfunction
  endclass

  // One window position sent on the control stream
  class Position;
    int stream;
    int p;
    int tag;
    RxWindow window;
    ChannelSet channel;
    int modulation;
    outcome_t outcome;
    real first_valid_ns;
    bit seen_drop;
    bit overrun;
  endclass

  // STIMULUS
  function automatic int random_int(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * ($urandom() / 4294967296.0);
  endfunction

  function automatic real rms_level(int modulation);
    case (modulation)
      0: return 128.0;
      1: return 181.0;
      2: return 405.0;
      default: return 829.0;
    endcase
  endfunction

  class Stimulus;

    // Smooth channel with one echo, so that |H| stays within 0.6..1.4 of its mean and 1/H fits 16 bits
    static function ChannelSet make_channel(int number, int modulation);
      ChannelSet channel = new;
      real amplitude = 350.0 / rms_level(modulation) * random_real(0.8, 1.2);
      real phase = random_real(0.0, 2.0 * PI);
      real echo = random_real(0.0, 0.4);
      real echo_phase = random_real(0.0, 2.0 * PI);
      int delay = random_int(1, 4);
      channel.number = number;
      for (int k = 0; k < POINTS; k++) begin
        real angle = echo_phase - 2.0 * PI * k * delay / POINTS;
        real h_re = amplitude * ($cos(phase) * (1.0 + echo * $cos(angle)) - $sin(phase) * echo * $sin(angle));
        real h_im = amplitude * ($sin(phase) * (1.0 + echo * $cos(angle)) + $cos(phase) * echo * $sin(angle));
        real power = h_re * h_re + h_im * h_im;
        channel.h_re[k] = round_real(4096.0 * h_re);
        channel.h_im[k] = round_real(4096.0 * h_im);
        channel.g_re[k] = round_real(4096.0 * h_re / power);
        channel.g_im[k] = round_real(-4096.0 * h_im / power);
      end
      return channel;
    endfunction

    static function int random_level(int levels);
      if (levels == 1) return 0;
      return (2 * random_int(0, levels - 1) - levels + 1) * UNIT;
    endfunction

    static function int clip12(int value);
      return sat(value, 12);
    endfunction

    // One OFDM symbol of `length` samples whose last 64 form the FFT window
    static function void add_symbol(LaneBurst burst, int length, ChannelSet channel, int modulation);
      real x_re[POINTS];
      real x_im[POINTS];
      real d_re[POINTS];
      real d_im[POINTS];
      for (int k = 0; k < POINTS; k++) begin
        int a = random_level(levels_re(modulation));
        int b = random_level(levels_im(modulation));
        d_re[k] = (a * channel.h_re[k] - b * channel.h_im[k]) / 4096.0;
        d_im[k] = (a * channel.h_im[k] + b * channel.h_re[k]) / 4096.0;
      end
      for (int n = 0; n < POINTS; n++) begin
        x_re[n] = 0.0;
        x_im[n] = 0.0;
        for (int k = 0; k < POINTS; k++) begin
          real angle = 2.0 * PI * k * n / POINTS;
          x_re[n] += d_re[k] * $cos(angle) - d_im[k] * $sin(angle);
          x_im[n] += d_re[k] * $sin(angle) + d_im[k] * $cos(angle);
        end
      end
      for (int j = 0; j < length; j++) begin
        int n = (j - (length - POINTS) + POINTS) % POINTS;
        burst.sample_i.push_back(clip12(round_real(x_re[n] / 8.0) + random_int(-3, 3)));
        burst.sample_q.push_back(clip12(round_real(x_im[n] / 8.0) + random_int(-3, 3)));
      end
    endfunction

    // Short impulse of one to three samples near full scale
    static function void add_impulse(LaneBurst burst, int start);
      int width = random_int(1, 3);
      for (int j = start; j < start + width && j < burst.sample_i.size(); j++) begin
        burst.sample_i[j] = clip12(burst.sample_i[j] + (random_int(0, 1) ? 1900 : -1900));
        burst.sample_q[j] = clip12(burst.sample_q[j] + random_int(-1900, 1900));
      end
    endfunction

    // Radar-like train: pulses of 4 to 12 samples of a strong tone
    static function void add_radar(LaneBurst burst, int start, int count, int spacing);
      int width = random_int(4, 12);
      real step = random_real(0.2, 1.2);
      for (int pulse = 0; pulse < count; pulse++)
        for (int j = 0; j < width; j++) begin
          int n = start + pulse * spacing + j;
          if (n < burst.sample_i.size()) begin
            burst.sample_i[n] = clip12(burst.sample_i[n] + round_real(1500.0 * $cos(step * j)));
            burst.sample_q[n] = clip12(burst.sample_q[n] + round_real(1500.0 * $sin(step * j)));
          end
        end
    endfunction

  endclass

endpackage
