// Twiddle multiplier between two radix-2^2 stage pairs of the FFT engine.
module pbl_fft_rotator #(
  parameter int FFT_WIDTH = 14,
  parameter int SPAN      = 16   // span of the second butterfly in front of it
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_start_next,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_start_next,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int SPAN_BITS   = $clog2(SPAN);
  localparam int COUNT_BITS  = SPAN_BITS + 2;
  localparam int STEP        = 16 / SPAN;            // exponent step in a 64-point frame
  localparam int SUM_WIDTH   = FFT_WIDTH + 14;
  localparam int ROUND_WIDTH = FFT_WIDTH + 2;

  typedef logic signed [FFT_WIDTH-1:0]   sample_t;
  typedef logic signed [13:0]            coefficient_t;
  typedef logic signed [SUM_WIDTH-1:0]   sum_t;
  typedef logic signed [ROUND_WIDTH-1:0] round_t;

  // POSITION AND EXPONENT
  logic [COUNT_BITS-1:0] position, position_next;
  logic [1:0]            quarter;
  logic [5:0]            exponent;
  logic [2:0]            start_delay;

  assign position_next  = in_start_next ? '0 : position + 1'b1;
  assign quarter        = {position_next[SPAN_BITS], position_next[SPAN_BITS+1]};
  assign out_start_next = start_delay[2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position    <= '0;
      exponent    <= '0;
      start_delay <= '0;
    end else begin
      position    <= position_next;
      exponent    <= 6'(STEP * int'(position_next[SPAN_BITS-1:0]) * int'(quarter));
      start_delay <= {start_delay[1:0], in_start_next};
    end

  // PRE-ADD
  // Three products instead of four: re = C*(a+b) - b*(C-S), im = C*(a+b) - a*(C+S).
  coefficient_t                cos_value, sin_value;
  coefficient_t                weight_cos, weight_plus, weight_minus;
  sample_t                     held_re, held_im;
  logic signed [FFT_WIDTH:0]   pair_sum;

  pbl_fft_twiddle u_twiddle (
    .exponent  (exponent),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  always_ff @(posedge clk) begin
    weight_cos   <= cos_value;
    weight_plus  <= cos_value + sin_value;
    weight_minus <= cos_value - sin_value;
    held_re      <= in_re;
    held_im      <= in_im;
    pair_sum     <= (FFT_WIDTH+1)'(in_re) + (FFT_WIDTH+1)'(in_im);
  end

  // PRODUCTS
  logic signed [FFT_WIDTH+13:0] common_product;
  logic signed [FFT_WIDTH+12:0] re_product, im_product;

  always_ff @(posedge clk) begin
    common_product <= pair_sum * weight_cos;
    re_product     <= held_im * weight_minus;
    im_product     <= held_re * weight_plus;
  end

  // ROUND AND SATURATE
  function automatic sample_t limit(sum_t value);
    round_t rounded;
    rounded = round_t'((value + sum_t'(2048)) >>> 12);
    if (rounded > round_t'(2 ** (FFT_WIDTH - 1) - 1))
      return {1'b0, {(FFT_WIDTH-1){1'b1}}};
    else if (rounded < -round_t'(2 ** (FFT_WIDTH - 1)))
      return {1'b1, {(FFT_WIDTH-1){1'b0}}};
    else
      return sample_t'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    out_re <= limit(sum_t'(common_product) - sum_t'(re_product));
    out_im <= limit(sum_t'(common_product) - sum_t'(im_product));
  end

endmodule
