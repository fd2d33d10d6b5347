// Radix-2 delay-feedback butterfly stage of the FFT engine.
module pbl_fft_stage #(
  parameter int FFT_WIDTH = 14,
  parameter int DELAY     = 32,
  parameter bit SCALE     = 1'b1,   // halve with rounding
  parameter bit ROTATE    = 1'b0    // -j on the second half of each block
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_start_next,   // position 0 at the input next cycle
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_start_next,  // position 0 at the output next cycle
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int SPAN_BIT   = $clog2(DELAY);
  localparam int COUNT_BITS = ROTATE ? SPAN_BIT + 2 : SPAN_BIT + 1;
  localparam int WIDE_WIDTH = FFT_WIDTH + 2;

  typedef logic signed [FFT_WIDTH-1:0]  sample_t;
  typedef logic signed [WIDE_WIDTH-1:0] wide_t;

  // POSITION
  logic [COUNT_BITS-1:0] position;
  logic                  pending;
  logic                  output_match;

  assign output_match   = position == COUNT_BITS'(DELAY);
  assign out_start_next = pending && output_match;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= '0;
      pending  <= 1'b0;
    end else begin
      position <= in_start_next ? '0 : position + 1'b1;
      if (in_start_next)
        pending <= 1'b1;
      else if (output_match)
        pending <= 1'b0;
    end

  logic butterfly;
  logic rotate;

  assign butterfly = position[SPAN_BIT];
  if (ROTATE) begin : g_rotate
    assign rotate = position[SPAN_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // DELAY LINE
  sample_t line_re [DELAY];
  sample_t line_im [DELAY];
  sample_t feedback_re, feedback_im;
  sample_t delay_re, delay_im;

  assign delay_re = line_re[DELAY-1];
  assign delay_im = line_im[DELAY-1];

  always_ff @(posedge clk) begin
    line_re[0] <= feedback_re;
    line_im[0] <= feedback_im;
    for (int i = 1; i < DELAY; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // BUTTERFLY
  // Sums carry two guard bits: halving can still reach 2^(W-1) when full-scale values of opposite
  // sign are subtracted, so scaled results are clamped like unscaled ones.
  localparam wide_t ROUND = wide_t'(SCALE);

  function automatic sample_t limit(wide_t value);
    wide_t                         scaled;
    logic [WIDE_WIDTH-FFT_WIDTH:0] head;
    scaled = SCALE ? value >>> 1 : value;
    head   = scaled[WIDE_WIDTH-1:FFT_WIDTH-1];
    if (head != '0 && head != '1)
      return scaled[WIDE_WIDTH-1] ? {1'b1, {(FFT_WIDTH-1){1'b0}}} : {1'b0, {(FFT_WIDTH-1){1'b1}}};
    else
      return scaled[FFT_WIDTH-1:0];
  endfunction

  sample_t operand_re, operand_im;
  wide_t   sum_re, sum_im, difference_re, difference_im;
  sample_t top_re, top_im, bottom_re, bottom_im;

  // Under -j the imaginary sum and difference trade places, so one pair of adders serves both forms.
  assign operand_re    = rotate ? in_im : in_re;
  assign operand_im    = rotate ? in_re : in_im;
  assign sum_re        = wide_t'(delay_re) + wide_t'(operand_re) + ROUND;
  assign difference_re = wide_t'(delay_re) - wide_t'(operand_re) + ROUND;
  assign sum_im        = wide_t'(delay_im) + wide_t'(operand_im) + ROUND;
  assign difference_im = wide_t'(delay_im) - wide_t'(operand_im) + ROUND;

  assign top_re    = limit(sum_re);
  assign bottom_re = limit(difference_re);
  assign top_im    = limit(rotate ? difference_im : sum_im);
  assign bottom_im = limit(rotate ? sum_im : difference_im);

  // STEERING
  assign feedback_re = butterfly ? bottom_re : in_re;
  assign feedback_im = butterfly ? bottom_im : in_im;

  always_ff @(posedge clk) begin
    out_re <= butterfly ? top_re : delay_re;
    out_im <= butterfly ? top_im : delay_im;
  end

endmodule
