module pbl_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbl_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int FRAMES = 200;

  int failures = 0;

  function automatic int random_value(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  initial begin
    frame_t x_re, x_im, f_re, f_im, r_re, r_im;
    automatic real worst_fft = 0.0;
    automatic real worst_round_trip = 0.0;
    automatic real sum_round_trip = 0.0;
    automatic real sum_square = 0.0;
    automatic int seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // FORWARD AGAINST A FLOATING-POINT DFT
    for (int frame = 0; frame < FRAMES; frame++) begin
      automatic int amplitude = (frame % 4 == 0) ? 3000 : 2047;
      for (int n = 0; n < POINTS; n++) begin
        x_re[n] = random_value(amplitude);
        x_im[n] = random_value(amplitude);
      end
      Model::fft64(x_re, x_im, f_re, f_im);
      for (int k = 0; k < POINTS; k++) begin
        automatic real ref_re = 0.0;
        automatic real ref_im = 0.0;
        automatic real error;
        for (int n = 0; n < POINTS; n++) begin
          automatic real angle = 2.0 * PI * k * n / POINTS;
          ref_re += x_re[n] * $cos(angle) + x_im[n] * $sin(angle);
          ref_im += x_im[n] * $cos(angle) - x_re[n] * $sin(angle);
        end
        ref_re /= 8.0;
        ref_im /= 8.0;
        error = (f_re[k] - ref_re) * (f_re[k] - ref_re) + (f_im[k] - ref_im) * (f_im[k] - ref_im);
        sum_square += error;
        if ($sqrt(error) > worst_fft) worst_fft = $sqrt(error);
      end

      // ROUND TRIP
      Model::ifft64(f_re, f_im, r_re, r_im);
      for (int n = 0; n < POINTS; n++) begin
        automatic real error = $sqrt(1.0 * (r_re[n] - x_re[n]) * (r_re[n] - x_re[n]) + 1.0 * (r_im[n] - x_im[n]) * (r_im[n] - x_im[n]));
        sum_round_trip += error * error;
        if (error > worst_round_trip) worst_round_trip = error;
      end
    end

    // The three halving stages drop three bits, so rounding noise must stay well under 8 LSB.
    $display("fft error: worst %0.2f LSB, rms %0.3f LSB", worst_fft, $sqrt(sum_square / (FRAMES * POINTS)));
    $display("round trip error: worst %0.2f LSB, rms %0.3f LSB", worst_round_trip,
             $sqrt(sum_round_trip / (FRAMES * POINTS)));
    if (worst_fft > 8.0 || $sqrt(sum_square / (FRAMES * POINTS)) > 2.0) failures++;
    if (worst_round_trip > 12.0 || $sqrt(sum_round_trip / (FRAMES * POINTS)) > 3.0) failures++;

    // SINGLE TONES
    for (int bin = 0; bin < POINTS; bin++) begin
      for (int n = 0; n < POINTS; n++) begin
        x_re[n] = round_real(512.0 * $cos(2.0 * PI * bin * n / POINTS));
        x_im[n] = round_real(512.0 * $sin(2.0 * PI * bin * n / POINTS));
      end
      Model::fft64(x_re, x_im, f_re, f_im);
      for (int k = 0; k < POINTS; k++) begin
        automatic int expected = (k == bin) ? 4096 : 0;
        if (f_re[k] - expected > 3 || expected - f_re[k] > 3 || f_im[k] > 3 || f_im[k] < -3) begin
          $display("tone %0d: bin %0d holds (%0d, %0d)", bin, k, f_re[k], f_im[k]);
          failures++;
        end
      end
    end

    if (failures == 0) $display("MODEL PASS");
    else begin
      $display("MODEL FAIL");
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
