package pbl_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FFT_WIDTH = 12;
  localparam int POINTS = 64;
  localparam int UNIT = 128;

  typedef int frame_t[POINTS];

  // ARITHMETIC
  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int sign_extend(longint value, int bits);
    longint mask = (longint'(1) <<< bits) - 1;
    longint field = value & mask;
    if (field[bits-1]) return int'(field - (longint'(1) <<< bits));
    return int'(field);
  endfunction

  function automatic int bitrev6(int index);
    int result = 0;
    for (int b = 0; b < 6; b++) result |= ((index >> b) & 1) << (5 - b);
    return result;
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int twiddle_cos(int e);
    return round_real(4096.0 * $cos(2.0 * 3.14159265358979323846 * e / 64.0));
  endfunction

  function automatic int twiddle_sin(int e);
    return round_real(4096.0 * $sin(2.0 * 3.14159265358979323846 * e / 64.0));
  endfunction

  function automatic int gain(int weight);
    return (weight == 15) ? 16 : weight;
  endfunction

  function automatic bit [31:0] blanked_beat(int sample_i, int sample_q, int weight);
    bit [31:0] beat = '0;
    int g = gain(weight);
    beat[11:0] = 12'(rnd(longint'(sample_i) * g, 4));
    beat[23:12] = 12'(rnd(longint'(sample_q) * g, 4));
    beat[27:24] = 4'(weight);
    beat[28] = (weight == 0);
    return beat;
  endfunction

  function automatic bit [31:0] filler_beat();
    bit [31:0] beat = '0;
    beat[28] = 1'b1;
    beat[29] = 1'b1;
    return beat;
  endfunction

  // RECONSTRUCTION
  function automatic int refill(int raw, int weight, int estimate);
    int g = gain(weight);
    return int'(rnd(longint'(g) * raw + longint'(16 - g) * estimate, 4));
  endfunction

  function automatic void equalize(input int x_re, input int x_im, input int g_re, input int g_im,
                                   output int z_re, output int z_im);
    z_re = sat(rnd(longint'(x_re) * g_re - longint'(x_im) * g_im, 12), 12);
    z_im = sat(rnd(longint'(x_re) * g_im + longint'(x_im) * g_re, 12), 12);
  endfunction

  function automatic int levels_re(int modulation);
    case (modulation)
      0, 1: return 2;
      2: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int levels_im(int modulation);
    case (modulation)
      0: return 1;
      1: return 2;
      2: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic void slice_axis(input int z, input int levels, output int index, output int decision);
    int raw;
    if (levels == 1) begin
      index = 0;
      decision = 0;
      return;
    end
    raw = (z + levels * UNIT) >>> 8;
    index = (raw < 0) ? 0 : (raw > levels - 1) ? levels - 1 : raw;
    decision = (2 * index - levels + 1) * UNIT;
  endfunction

  function automatic int reliability(int z_re, int z_im, int d_re, int d_im);
    int error = ((z_re > d_re) ? z_re - d_re : d_re - z_re) + ((z_im > d_im) ? z_im - d_im : d_im - z_im);
    int half = error >> 1;
    return 255 - ((half > 255) ? 255 : half);
  endfunction

  class BlankerResult;
    int weight[];
    bit pulse[];
    int pulse_count;
  endclass

  class ChannelSet;
    int number;
    int h_re[POINTS];
    int h_im[POINTS];
    int g_re[POINTS];
    int g_im[POINTS];

    function bit [63:0] word(int bin);
      return {16'(g_im[bin]), 16'(g_re[bin]), 16'(h_im[bin]), 16'(h_re[bin])};
    endfunction
  endclass

  class SymbolResult;
    int z_re[POINTS];
    int z_im[POINTS];
    int index_re[POINTS];
    int index_im[POINTS];
    int rel[POINTS];
  endclass

  // Loops of the model stay inside one class so that the simulator compiles them once, not at every call.
  class Model;

    // FFT FLOW GRAPH
    static function void fft_stage(inout frame_t re, inout frame_t im, input int span, input int width);
      bit scaled = (span == 32 || span == 8 || span == 2);
      for (int base = 0; base < POINTS; base += 2 * span) begin
        bit rotate = !scaled && (((base / (2 * span)) & 1) == 1);
        for (int i = 0; i < span; i++) begin
          longint a_re = re[base + i];
          longint a_im = im[base + i];
          longint b_re = re[base + i + span];
          longint b_im = im[base + i + span];
          longint top_re, top_im, bottom_re, bottom_im;
          if (rotate) begin
            top_re = a_re + b_im;
            top_im = a_im - b_re;
            bottom_re = a_re - b_im;
            bottom_im = a_im + b_re;
          end else begin
            top_re = a_re + b_re;
            top_im = a_im + b_im;
            bottom_re = a_re - b_re;
            bottom_im = a_im - b_im;
          end
          if (scaled) begin
            re[base + i] = int'(rnd(top_re, 1));
            im[base + i] = int'(rnd(top_im, 1));
            re[base + i + span] = int'(rnd(bottom_re, 1));
            im[base + i + span] = int'(rnd(bottom_im, 1));
          end else begin
            re[base + i] = sat(top_re, width);
            im[base + i] = sat(top_im, width);
            re[base + i + span] = sat(bottom_re, width);
            im[base + i + span] = sat(bottom_im, width);
          end
        end
      end
    endfunction

    static function void rotate_value(inout int re, inout int im, input int e, input int width);
      longint c = twiddle_cos(e);
      longint s = twiddle_sin(e);
      longint new_re = rnd(longint'(re) * c + longint'(im) * s, 12);
      longint new_im = rnd(longint'(im) * c - longint'(re) * s, 12);
      re = sat(new_re, width);
      im = sat(new_im, width);
    endfunction

    // Position p of the flow graph holds bin bitrev6(p), and the result is returned in natural bin order.
    static function void fft64(input frame_t in_re, input frame_t in_im, output frame_t out_re,
                               output frame_t out_im, input int width = FFT_WIDTH);
      frame_t re = in_re;
      frame_t im = in_im;

      fft_stage(re, im, 32, width);
      fft_stage(re, im, 16, width);
      for (int p = 0; p < POINTS; p++)
        rotate_value(re[p], im[p], (p & 15) * (((p >> 5) & 1) + 2 * ((p >> 4) & 1)), width);

      fft_stage(re, im, 8, width);
      fft_stage(re, im, 4, width);
      for (int p = 0; p < POINTS; p++)
        rotate_value(re[p], im[p], 4 * (p & 3) * (((p >> 3) & 1) + 2 * ((p >> 2) & 1)), width);

      fft_stage(re, im, 2, width);
      fft_stage(re, im, 1, width);
      for (int p = 0; p < POINTS; p++) begin
        out_re[bitrev6(p)] = re[p];
        out_im[bitrev6(p)] = im[p];
      end
    endfunction

    // Inverse transform by conjugation around the forward engine
    static function void ifft64(input frame_t in_re, input frame_t in_im, output frame_t out_re,
                                output frame_t out_im, input int width = FFT_WIDTH);
      frame_t conj_im;
      frame_t result_im;
      for (int k = 0; k < POINTS; k++) conj_im[k] = sat(-longint'(in_im[k]), width);
      fft64(in_re, conj_im, out_re, result_im, width);
      for (int n = 0; n < POINTS; n++) out_im[n] = sat(-longint'(result_im[n]), width);
    endfunction

    // DETECTOR AND BLANKER
    static function BlankerResult blank_window(input int sample_i[], input int sample_q[], input int count,
                                               input int thr_on, input int thr_off, input bit bypass);
      BlankerResult result = new;
      longint power[];
      longint short_sum = 0;
      longint long_sum = 0;

      power = new[count];
      result.weight = new[count];
      result.pulse = new[count];
      result.pulse_count = 0;

      for (int n = 0; n < count; n++) begin
        power[n] = (longint'(sample_i[n]) * sample_i[n] + longint'(sample_q[n]) * sample_q[n]) >> 8;
        short_sum += power[n];
        long_sum += power[n];
        if (n >= 8) short_sum -= power[n - 8];
        if (n >= 64) long_sum -= power[n - 64];
        if (n < 63) result.pulse[n] = 0;
        else if (!result.pulse[n - 1]) result.pulse[n] = (128 * short_sum > thr_on * long_sum);
        else result.pulse[n] = !(128 * short_sum <= thr_off * long_sum);
        if (result.pulse[n] && (n == 0 || !result.pulse[n - 1])) result.pulse_count++;
      end

      for (int n = 0; n < count; n++) begin
        int distance = 8;
        for (int m = n - 7; m <= n + 7; m++)
          if (m >= 0 && m < count && result.pulse[m] && ((m > n ? m - n : n - m) < distance))
            distance = (m > n) ? m - n : n - m;
        result.weight[n] = (bypass || distance == 8) ? 15 : 2 * distance;
      end
      return result;
    endfunction

    // Seven engine frames of one window: raw samples and weights in time order, spectrum out in bin order
    static function SymbolResult reconstruct(input frame_t raw_i, input frame_t raw_q, input frame_t weight,
                                             input ChannelSet channel, input int modulation,
                                             input int width = FFT_WIDTH);
      SymbolResult result = new;
      frame_t y_re, y_im, f_re, f_im, s_re, s_im, x_re, x_im;
      int m_re = levels_re(modulation);
      int m_im = levels_im(modulation);

      for (int n = 0; n < POINTS; n++) begin
        y_re[n] = refill(raw_i[n], weight[n], 0);
        y_im[n] = refill(raw_q[n], weight[n], 0);
      end
      fft64(y_re, y_im, f_re, f_im, width);

      for (int round = 1; round <= 3; round++) begin
        for (int k = 0; k < POINTS; k++) begin
          int z_re, z_im, i_re, i_im, d_re, d_im;
          equalize(f_re[k], f_im[k], channel.g_re[k], channel.g_im[k], z_re, z_im);
          slice_axis(z_re, m_re, i_re, d_re);
          slice_axis(z_im, m_im, i_im, d_im);
          s_re[k] = sat(rnd(longint'(d_re) * channel.h_re[k] - longint'(d_im) * channel.h_im[k], 12), width);
          s_im[k] = sat(rnd(longint'(d_re) * channel.h_im[k] + longint'(d_im) * channel.h_re[k], 12), width);
        end
        ifft64(s_re, s_im, x_re, x_im, width);
        for (int n = 0; n < POINTS; n++) begin
          y_re[n] = refill(raw_i[n], weight[n], x_re[n]);
          y_im[n] = refill(raw_q[n], weight[n], x_im[n]);
        end
        fft64(y_re, y_im, f_re, f_im, width);
      end

      for (int k = 0; k < POINTS; k++) begin
        int d_re, d_im;
        equalize(f_re[k], f_im[k], channel.g_re[k], channel.g_im[k], result.z_re[k], result.z_im[k]);
        slice_axis(result.z_re[k], m_re, result.index_re[k], d_re);
        slice_axis(result.z_im[k], m_im, result.index_im[k], d_im);
        result.rel[k] = reliability(result.z_re[k], result.z_im[k], d_re, d_im);
      end
      return result;
    endfunction

  endclass

  // OUTPUT BEATS
  function automatic bit [63:0] spectrum_beat(SymbolResult symbol, int bin, int tag);
    bit [63:0] beat = '0;
    beat[15:0] = 16'(symbol.z_re[bin]);
    beat[31:16] = 16'(symbol.z_im[bin]);
    beat[34:32] = 3'(symbol.index_re[bin]);
    beat[37:35] = 3'(symbol.index_im[bin]);
    beat[47:40] = 8'(symbol.rel[bin]);
    beat[53:48] = 6'(bin);
    beat[61:54] = 8'(tag);
    return beat;
  endfunction

  function automatic bit [63:0] drop_beat(int tag);
    bit [63:0] beat = '0;
    beat[61:54] = 8'(tag);
    beat[62] = 1'b1;
    return beat;
  endfunction

endpackage
