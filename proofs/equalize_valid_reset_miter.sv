// The equalizer with and without the reset of its valid pipeline, compared after every reset that lasts eight
// of its clock edges.
module equalize_valid_reset_miter #(
  parameter int FFT_WIDTH = 12,
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fft_out_valid,
  input  logic        [5:0]           fft_out_index,
  input  logic signed [FFT_WIDTH-1:0] fft_out_re,
  input  logic signed [FFT_WIDTH-1:0] fft_out_im,
  input  logic        [TAG_WIDTH-1:0] fft_out_tag,
  input  logic        [63:0]          chm_rdata,
  input  logic        [7:0]           slot_modulation,
  input  logic        [3:0]           slot_erased
);

  // The engine's out_valid has an asynchronous reset on the same rst_n, so
  // it is low for as long as the reset lasts.
  logic engine_valid;

  assign engine_valid = fft_out_valid && rst_n;

  // OUTPUTS OF BOTH COPIES
  localparam int OUT_BITS = 1 + 6 + 1 + 8 + 32 + 1 + 2 + 6 + 1 + 1 + 1;

  logic [OUT_BITS-1:0] original, mutant;

  pbl_recon_equalize #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_original (
    .clk, .rst_n, .fft_out_valid (engine_valid), .fft_out_index, .fft_out_re, .fft_out_im, .fft_out_tag, .chm_rdata,
    .slot_modulation, .slot_erased,
    .chm_en (original[0]), .chm_addr (original[6:1]), .spa_en (original[7]), .spa_addr (original[15:8]),
    .spa_wdata (original[47:16]), .write_final (original[48]), .write_slot (original[50:49]),
    .write_position (original[56:51]), .frame_done (original[57]), .frame_readable (original[58]),
    .busy (original[59])
  );

  pbl_recon_equalize_mutant #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_mutant (
    .clk, .rst_n, .fft_out_valid (engine_valid), .fft_out_index, .fft_out_re, .fft_out_im, .fft_out_tag, .chm_rdata,
    .slot_modulation, .slot_erased,
    .chm_en (mutant[0]), .chm_addr (mutant[6:1]), .spa_en (mutant[7]), .spa_addr (mutant[15:8]),
    .spa_wdata (mutant[47:16]), .write_final (mutant[48]), .write_slot (mutant[50:49]),
    .write_position (mutant[56:51]), .frame_done (mutant[57]), .frame_readable (mutant[58]),
    .busy (mutant[59])
  );

  // RESET LENGTH
  // Edges are counted while the reset is low. The copies are compared from
  // the first edge after a reset that saw eight, until the next reset, which
  // clears the flag at once.
  logic [3:0] reset_edges;
  logic       flushed;

  always_ff @(posedge clk)
    if (rst_n)                   reset_edges <= '0;
    else if (reset_edges != 4'd8) reset_edges <= reset_edges + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                   flushed <= 1'b0;
    else if (reset_edges == 4'd8) flushed <= 1'b1;

  always_comb assert (!flushed || original == mutant);

endmodule
