// Engine output path: equalize, slice, remodulate or conjugate, and write back to the slot.
module pbl_recon_equalize #(
  parameter int FFT_WIDTH = 14,
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        fft_out_valid,
  input  logic        [5:0]           fft_out_index,
  input  logic signed [FFT_WIDTH-1:0] fft_out_re,
  input  logic signed [FFT_WIDTH-1:0] fft_out_im,
  input  logic        [TAG_WIDTH-1:0] fft_out_tag,

  output logic                        chm_en,
  output logic        [5:0]           chm_addr,
  input  logic        [63:0]          chm_rdata,

  input  logic        [7:0]           slot_modulation,

  output logic                        spa_en,
  output logic        [7:0]           spa_addr,
  output logic        [31:0]          spa_wdata,

  output logic                        write_final,     // this write is part of a final frame
  output logic        [1:0]           write_slot,
  output logic        [5:0]           write_position,  // engine output position of this write
  output logic                        frame_done,      // last write of a frame
  output logic                        busy
);

  localparam int W        = FFT_WIDTH;
  localparam int XG_WIDTH = W + 16;    // X*G product
  localparam int DH_WIDTH = 20;        // level*H product

  typedef logic signed [W-1:0] value_t;

  function automatic logic [5:0] bitrev6(input logic [5:0] v);
    return {v[0], v[1], v[2], v[3], v[4], v[5]};
  endfunction

  function automatic value_t negate(input value_t v);
    return (v == {1'b1, {(W-1){1'b0}}}) ? {1'b0, {(W-1){1'b1}}} : -v;
  endfunction

  // STAGE CONTROL
  // Stage 1 takes the engine output, stage 4 meets the channel word and stage 8 writes.
  localparam int STAGES = 8;

  logic       valid       [1:STAGES];
  logic [1:0] slot        [1:STAGES];
  logic [5:0] position    [1:STAGES];
  logic       conj        [1:STAGES];   // inverse frame
  logic       final_frame [1:STAGES];   // last forward frame

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 1; i <= STAGES; i++) begin
        valid[i]       <= 1'b0;
        slot[i]        <= '0;
        position[i]    <= '0;
        conj[i]        <= 1'b0;
        final_frame[i] <= 1'b0;
      end
    end else begin
      valid[1]       <= fft_out_valid;
      slot[1]        <= fft_out_tag[1:0];
      position[1]    <= fft_out_index;
      conj[1]        <= fft_out_tag[2];
      final_frame[1] <= fft_out_tag[4:2] == 3'd6;
      for (int i = 2; i <= STAGES; i++) begin
        valid[i]       <= valid[i-1];
        slot[i]        <= slot[i-1];
        position[i]    <= position[i-1];
        conj[i]        <= conj[i-1];
        final_frame[i] <= final_frame[i-1];
      end
    end

  // CHANNEL READ
  assign chm_en   = fft_out_valid && !fft_out_tag[2];
  assign chm_addr = bitrev6(fft_out_index);

  // ENGINE OUTPUT DELAY
  value_t x_re [1:4];
  value_t x_im [1:4];

  always_ff @(posedge clk) begin
    x_re[1] <= fft_out_re;
    x_im[1] <= fft_out_tag[2] ? negate(fft_out_im) : fft_out_im;
    for (int i = 2; i <= 4; i++) begin
      x_re[i] <= x_re[i-1];
      x_im[i] <= x_im[i-1];
    end
  end

  // CHANNEL WORD
  logic signed [15:0] g_re, g_im;
  logic signed [15:0] h_re [4:6];
  logic signed [15:0] h_im [4:6];

  always_ff @(posedge clk) begin
    h_re[4] <= chm_rdata[15:0];
    h_im[4] <= chm_rdata[31:16];
    g_re    <= chm_rdata[47:32];
    g_im    <= chm_rdata[63:48];
    h_re[5] <= h_re[4];
    h_im[5] <= h_im[4];
    h_re[6] <= h_re[5];
    h_im[6] <= h_im[5];
  end

  // EQUALIZER PRODUCTS
  // Inverse frames carry their conjugated output through the product registers.
  logic signed [XG_WIDTH-1:0] xg_rr, xg_ii, xg_ri, xg_ir;

  always_ff @(posedge clk)
    if (conj[4]) begin
      xg_rr <= XG_WIDTH'(x_re[4]);
      xg_ri <= XG_WIDTH'(x_im[4]);
      xg_ii <= '0;
      xg_ir <= '0;
    end else begin
      xg_rr <= x_re[4] * g_re;
      xg_ii <= x_im[4] * g_im;
      xg_ri <= x_re[4] * g_im;
      xg_ir <= x_im[4] * g_re;
    end

  // EQUALIZER SUM
  function automatic logic signed [11:0] round_sat12(input logic signed [XG_WIDTH:0] v);
    logic signed [XG_WIDTH:0] rounded;
    rounded = (v + (XG_WIDTH+1)'(2048)) >>> 12;
    if (rounded > 2047)
      return 12'sh7ff;
    else if (rounded < -2048)
      return 12'sh800;
    else
      return rounded[11:0];
  endfunction

  logic signed [XG_WIDTH:0] xg_sum_re, xg_sum_im;
  value_t                   value_re, value_im;   // Z, or the conjugated inverse output

  assign xg_sum_re = xg_rr - xg_ii;
  assign xg_sum_im = xg_ri + xg_ir;

  always_ff @(posedge clk)
    if (conj[5]) begin
      value_re <= xg_rr[W-1:0];
      value_im <= xg_ri[W-1:0];
    end else begin
      value_re <= W'(round_sat12(xg_sum_re));
      value_im <= W'(round_sat12(xg_sum_im));
    end

  // SLICER
  logic        [1:0] modulation;
  logic        [1:0] levels_re, levels_im;
  logic signed [3:0] level_re, level_im;

  assign modulation = slot_modulation[2*slot[6] +: 2];
  assign levels_re  = (modulation == 2'd0) ? 2'd1 : modulation;
  assign levels_im  = modulation;

  pbl_recon_slice u_slice_re (.z(value_re[11:0]), .levels_log2(levels_re), .idx(), .level(level_re));
  pbl_recon_slice u_slice_im (.z(value_im[11:0]), .levels_log2(levels_im), .idx(), .level(level_im));

  // DECISION DISTANCE
  logic signed [12:0] distance_re, distance_im;
  logic        [12:0] error_re, error_im;

  assign distance_re = 13'(signed'(value_re[11:0])) - 13'(level_re) * 13'sd128;
  assign distance_im = 13'(signed'(value_im[11:0])) - 13'(level_im) * 13'sd128;
  assign error_re    = distance_re[12] ? 13'(-distance_re) : 13'(distance_re);
  assign error_im    = distance_im[12] ? 13'(-distance_im) : 13'(distance_im);

  // REMODULATION PRODUCTS
  // The final frame passes Z and its two decision distances on the same registers.
  logic signed [DH_WIDTH-1:0] dh_rr, dh_ii, dh_ri, dh_ir;

  always_ff @(posedge clk)
    if (conj[6]) begin
      dh_rr <= DH_WIDTH'(value_re);
      dh_ri <= DH_WIDTH'(value_im);
      dh_ii <= '0;
      dh_ir <= '0;
    end else if (final_frame[6]) begin
      dh_rr <= DH_WIDTH'(value_re);
      dh_ri <= DH_WIDTH'(value_im);
      dh_ii <= DH_WIDTH'(error_re);
      dh_ir <= DH_WIDTH'(error_im);
    end else begin
      dh_rr <= level_re * h_re[6];
      dh_ii <= level_im * h_im[6];
      dh_ri <= level_re * h_im[6];
      dh_ir <= level_im * h_re[6];
    end

  // REMODULATION SUM AND RELIABILITY
  // D = level*128, so rnd(D*H, 12) reduces to rnd(level*H, 5).
  function automatic value_t round_sat_w(input logic signed [DH_WIDTH:0] v);
    logic signed [DH_WIDTH:0] rounded;
    rounded = (v + (DH_WIDTH+1)'(16)) >>> 5;
    if (rounded > (DH_WIDTH+1)'(2**(W-1) - 1))
      return {1'b0, {(W-1){1'b1}}};
    else if (rounded < -(DH_WIDTH+1)'(2**(W-1)))
      return {1'b1, {(W-1){1'b0}}};
    else
      return rounded[W-1:0];
  endfunction

  logic signed [DH_WIDTH:0] dh_sum_re, dh_sum_im;
  logic        [13:0]       error_sum;
  logic        [7:0]        reliability;

  assign dh_sum_re   = dh_rr - dh_ii;
  assign dh_sum_im   = dh_ri + dh_ir;
  assign error_sum   = 14'(dh_ii[12:0]) + 14'(dh_ir[12:0]);
  assign reliability = (error_sum[13:1] > 13'd255) ? 8'd0 : 8'd255 - error_sum[8:1];

  // SLOT WRITE
  always_ff @(posedge clk)
    if (conj[7])
      spa_wdata <= {16'(signed'(dh_ri[W-1:0])), 16'(signed'(dh_rr[W-1:0]))};
    else if (final_frame[7])
      spa_wdata <= {reliability, dh_ri[11:0], dh_rr[11:0]};
    else
      spa_wdata <= {16'(round_sat_w(dh_sum_im)), 16'(round_sat_w(dh_sum_re))};

  assign spa_en         = valid[8];
  assign spa_addr       = {slot[8], bitrev6(position[8])};
  assign write_final    = valid[8] && final_frame[8];
  assign write_slot     = slot[8];
  assign write_position = position[8];
  assign frame_done     = valid[8] && position[8] == 6'd63;

  always_comb begin
    busy = 1'b0;
    for (int i = 1; i <= STAGES; i++)
      busy |= valid[i];
  end

endmodule
