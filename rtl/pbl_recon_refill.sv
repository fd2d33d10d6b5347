// Engine input path: refill for forward frames, conjugation for inverse frames.
module pbl_recon_refill #(
  parameter int FFT_WIDTH = 14,
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        read_valid,
  input  logic                        read_start,
  input  logic                        read_use_x,   // refill with the reconstructed sample
  input  logic                        read_conj,    // inverse frame
  input  logic        [4:0]           read_tag,     // frame number and slot
  input  logic        [31:0]          smb_rdata,
  input  logic        [31:0]          spb_rdata,

  output logic                        fft_in_valid,
  output logic                        fft_in_start,
  output logic signed [FFT_WIDTH-1:0] fft_in_re,
  output logic signed [FFT_WIDTH-1:0] fft_in_im,
  output logic        [TAG_WIDTH-1:0] fft_in_tag,
  output logic                        busy
);

  localparam int W = FFT_WIDTH;

  typedef logic signed [W-1:0] value_t;

  // READ LATENCY ALIGNMENT
  localparam int READ_LATENCY = 3;

  logic [READ_LATENCY:0] valid_pipe;
  logic [READ_LATENCY:0] start_pipe, use_x_pipe, conj_pipe;
  logic [4:0]            tag_pipe [READ_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
      use_x_pipe <= '0;
      conj_pipe  <= '0;
      for (int i = 0; i <= READ_LATENCY; i++)
        tag_pipe[i] <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[READ_LATENCY-1:0], read_valid};
      start_pipe  <= {start_pipe[READ_LATENCY-1:0], read_start};
      use_x_pipe  <= {use_x_pipe[READ_LATENCY-1:0], read_use_x};
      conj_pipe   <= {conj_pipe[READ_LATENCY-1:0], read_conj};
      tag_pipe[0] <= read_tag;
      for (int i = 1; i <= READ_LATENCY; i++)
        tag_pipe[i] <= tag_pipe[i-1];
    end

  // READ DATA CAPTURE
  logic signed [11:0] raw_re, raw_im;
  logic        [3:0]  weight;
  value_t             x_re, x_im;

  always_ff @(posedge clk) begin
    raw_re <= smb_rdata[11:0];
    raw_im <= smb_rdata[23:12];
    weight <= smb_rdata[27:24];
    x_re   <= spb_rdata[W-1:0];
    x_im   <= spb_rdata[16+W-1:16];
  end

  // REFILL
  // y = rnd(g*r + (16-g)*x, 4) is computed as x + rnd(g*(r-x), 4), which is exact
  // because 16*x has no bits below the rounding point.
  function automatic value_t refill(input logic signed [11:0] raw, input value_t x, input logic [4:0] gain);
    logic signed [W:0]   difference;
    logic signed [W+6:0] scaled;
    difference = W'(raw) - x;
    scaled     = difference * signed'({1'b0, gain}) + (W+7)'(8);
    return value_t'(x + value_t'(scaled >>> 4));
  endfunction

  function automatic value_t negate(input value_t v);
    return (v == {1'b1, {(W-1){1'b0}}}) ? {1'b0, {(W-1){1'b1}}} : -v;
  endfunction

  logic   [4:0] gain;
  value_t       x_re_used, x_im_used;

  assign gain      = (weight == 4'd15) ? 5'd16 : {1'b0, weight};
  assign x_re_used = use_x_pipe[READ_LATENCY] ? x_re : '0;
  assign x_im_used = use_x_pipe[READ_LATENCY] ? x_im : '0;

  // ENGINE INPUT REGISTER
  logic [4:0] frame_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fft_in_valid <= 1'b0;
      fft_in_start <= 1'b0;
      frame_tag    <= '0;
    end else begin
      fft_in_valid <= valid_pipe[READ_LATENCY];
      fft_in_start <= valid_pipe[READ_LATENCY] && start_pipe[READ_LATENCY];
      frame_tag    <= tag_pipe[READ_LATENCY];
    end

  assign fft_in_tag = TAG_WIDTH'(frame_tag);

  always_ff @(posedge clk)
    if (conj_pipe[READ_LATENCY]) begin
      fft_in_re <= x_re;
      fft_in_im <= negate(x_im);
    end else begin
      fft_in_re <= refill(raw_re, x_re_used, gain);
      fft_in_im <= refill(raw_im, x_im_used, gain);
    end

  assign busy = |valid_pipe || fft_in_valid;

endmodule
