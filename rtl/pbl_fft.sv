// 64-point radix-2^2 single-path delay-feedback FFT engine.
module pbl_fft #(
  parameter int FFT_WIDTH = 14,
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_start,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  input  logic        [TAG_WIDTH-1:0] in_tag,
  output logic                        out_valid,
  output logic                        out_start,
  output logic        [5:0]           out_index,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im,
  output logic        [TAG_WIDTH-1:0] out_tag,
  output logic                        busy
);

  // input register, stages, rotators
  localparam int FFT_LATENCY = 1 + (32 + 1) + (16 + 1) + 3 + (8 + 1) + (4 + 1) + 3 + (2 + 1) + (1 + 1);
  localparam int BUSY_CYCLES = FFT_LATENCY + 63;

  typedef logic signed [FFT_WIDTH-1:0] sample_t;

  // INPUT
  logic    frame_start;
  sample_t input_re, input_im;

  assign frame_start = in_valid && in_start;

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // STAGE PAIR 1
  logic    stage_2_start, rotator_1_start, stage_3_start;
  sample_t stage_1_re, stage_1_im, stage_2_re, stage_2_im, rotator_1_re, rotator_1_im;

  pbl_fft_stage #(.FFT_WIDTH(FFT_WIDTH), .DELAY(32), .SCALE(1'b1), .ROTATE(1'b0)) u_stage_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (frame_start),
    .in_re          (input_re),
    .in_im          (input_im),
    .out_start_next (stage_2_start),
    .out_re         (stage_1_re),
    .out_im         (stage_1_im)
  );

  pbl_fft_stage #(.FFT_WIDTH(FFT_WIDTH), .DELAY(16), .SCALE(1'b0), .ROTATE(1'b1)) u_stage_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (stage_2_start),
    .in_re          (stage_1_re),
    .in_im          (stage_1_im),
    .out_start_next (rotator_1_start),
    .out_re         (stage_2_re),
    .out_im         (stage_2_im)
  );

  pbl_fft_rotator #(.FFT_WIDTH(FFT_WIDTH), .SPAN(16)) u_rotator_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (rotator_1_start),
    .in_re          (stage_2_re),
    .in_im          (stage_2_im),
    .out_start_next (stage_3_start),
    .out_re         (rotator_1_re),
    .out_im         (rotator_1_im)
  );

  // STAGE PAIR 2
  logic    stage_4_start, rotator_2_start, stage_5_start;
  sample_t stage_3_re, stage_3_im, stage_4_re, stage_4_im, rotator_2_re, rotator_2_im;

  pbl_fft_stage #(.FFT_WIDTH(FFT_WIDTH), .DELAY(8), .SCALE(1'b1), .ROTATE(1'b0)) u_stage_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (stage_3_start),
    .in_re          (rotator_1_re),
    .in_im          (rotator_1_im),
    .out_start_next (stage_4_start),
    .out_re         (stage_3_re),
    .out_im         (stage_3_im)
  );

  pbl_fft_stage #(.FFT_WIDTH(FFT_WIDTH), .DELAY(4), .SCALE(1'b0), .ROTATE(1'b1)) u_stage_4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (stage_4_start),
    .in_re          (stage_3_re),
    .in_im          (stage_3_im),
    .out_start_next (rotator_2_start),
    .out_re         (stage_4_re),
    .out_im         (stage_4_im)
  );

  pbl_fft_rotator #(.FFT_WIDTH(FFT_WIDTH), .SPAN(4)) u_rotator_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (rotator_2_start),
    .in_re          (stage_4_re),
    .in_im          (stage_4_im),
    .out_start_next (stage_5_start),
    .out_re         (rotator_2_re),
    .out_im         (rotator_2_im)
  );

  // STAGE PAIR 3
  logic    stage_6_start, output_start;
  sample_t stage_5_re, stage_5_im;

  pbl_fft_stage #(.FFT_WIDTH(FFT_WIDTH), .DELAY(2), .SCALE(1'b1), .ROTATE(1'b0)) u_stage_5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (stage_5_start),
    .in_re          (rotator_2_re),
    .in_im          (rotator_2_im),
    .out_start_next (stage_6_start),
    .out_re         (stage_5_re),
    .out_im         (stage_5_im)
  );

  pbl_fft_stage #(.FFT_WIDTH(FFT_WIDTH), .DELAY(1), .SCALE(1'b0), .ROTATE(1'b1)) u_stage_6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_start_next  (stage_6_start),
    .in_re          (stage_5_re),
    .in_im          (stage_5_im),
    .out_start_next (output_start),
    .out_re         (out_re),
    .out_im         (out_im)
  );

  // TAG
  // The tag is sampled from the port in the middle of the frame, where it is held constant, and is
  // kept apart from out_tag because the next frame arrives before this one has left.
  logic [TAG_WIDTH-1:0] frame_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frame_tag <= '0;
    else if (stage_3_start)
      frame_tag <= in_tag;

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_index <= '0;
      out_tag   <= '0;
    end else begin
      out_start <= output_start;
      out_index <= output_start ? 6'd0 : out_index + 6'd1;
      if (output_start) begin
        out_valid <= 1'b1;
        out_tag   <= frame_tag;
      end else if (out_index == 6'd63) begin
        out_valid <= 1'b0;
      end
    end

  // BUSY
  // Held through the cycle of the last output, so that the edge clearing out_valid still passes
  // the engine's clock gate.
  logic [7:0] busy_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy_count <= '0;
      busy       <= 1'b0;
    end else begin
      if (frame_start)
        busy_count <= 8'(BUSY_CYCLES);
      else if (busy_count != '0)
        busy_count <= busy_count - 8'd1;
      busy <= frame_start || busy_count > 8'd1;
    end

endmodule
