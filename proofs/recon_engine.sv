// The reconstruction unit and engine with their clock gates, as the partition joins them, for the enable proofs.
module recon_engine #(
  parameter int FFT_WIDTH = 12,
  parameter int TAG_WIDTH = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frontend_busy,     // the datapath enable's other terms
  input  logic        sma_write,
  input  logic [7:0]  sma_addr,
  input  logic        head_valid,
  input  logic        head_ready,
  input  logic        head_drop,
  input  logic [7:0]  head_address,
  input  logic        head_overwritten,
  input  logic [7:0]  head_tag,
  input  logic [1:0]  modulation,
  input  logic [31:0] smb_rdata,
  input  logic [31:0] spb_rdata,
  input  logic [63:0] chm_rdata,
  input  logic        spc_ready,
  output logic        head_pop,
  output logic [63:0] spc_data,
  output logic        spc_valid,
  output logic        spc_last,
  output logic        equalize_check,
  output logic        credits_check
);

  // CLOCK GATES
  logic datapath_clk, recon_clk, fft_clk;
  logic datapath_enable, recon_enable, fft_enable, recon_on;
  logic recon_busy, fft_busy, read_pending, recon_fft_valid;
  logic equalize_alone, credits_alone;

  assign recon_enable    = recon_busy || fft_busy || head_valid || read_pending || !rst_n;
  assign fft_enable      = (recon_fft_valid && recon_on) || fft_busy || !rst_n;
  assign datapath_enable = frontend_busy || recon_enable || fft_enable;
  assign recon_on        = recon_enable || scan_en;

  pbl_clk_gate u_datapath_gate (.clk(core_clk), .enable(datapath_enable), .test_enable(scan_en), .gclk(datapath_clk));
  pbl_clk_gate u_recon_gate    (.clk(core_clk), .enable(recon_enable),    .test_enable(scan_en), .gclk(recon_clk));
  pbl_clk_gate u_fft_gate      (.clk(core_clk), .enable(fft_enable),      .test_enable(scan_en), .gclk(fft_clk));

  // RECONSTRUCTION AND ENGINE
  logic                        smb_en, spa_en, spb_en, chm_en, recon_head_pop;
  logic [7:0]                  smb_addr, spa_addr, spb_addr;
  logic [5:0]                  chm_addr;
  logic [31:0]                 spa_wdata;
  logic                        fft_in_start, fft_out_valid, fft_out_start;
  logic signed [FFT_WIDTH-1:0] fft_in_re, fft_in_im, fft_out_re, fft_out_im;
  logic [TAG_WIDTH-1:0]        fft_in_tag, fft_out_tag;
  logic [5:0]                  fft_out_index;
  logic [2:0]                  windows_in_flight;
  logic                        symbol_done, overrun, recon_spc_valid;

  pbl_recon #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_recon (
    .equalize_alone    (equalize_alone),
    .credits_alone     (credits_alone),
    .clk               (recon_clk),
    .rst_n             (rst_n),
    .sma_write         (sma_write),
    .sma_addr          (sma_addr),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_drop         (head_drop),
    .head_address      (head_address),
    .head_overwritten  (head_overwritten),
    .head_tag          (head_tag),
    .head_pop          (recon_head_pop),
    .windows_in_flight (windows_in_flight),
    .modulation        (modulation),
    .symbol_done       (symbol_done),
    .overrun           (overrun),
    .smb_en            (smb_en),
    .smb_addr          (smb_addr),
    .smb_rdata         (smb_rdata),
    .spa_en            (spa_en),
    .spa_addr          (spa_addr),
    .spa_wdata         (spa_wdata),
    .spb_en            (spb_en),
    .spb_addr          (spb_addr),
    .spb_rdata         (spb_rdata),
    .chm_en            (chm_en),
    .chm_addr          (chm_addr),
    .chm_rdata         (chm_rdata),
    .fft_in_valid      (recon_fft_valid),
    .fft_in_start      (fft_in_start),
    .fft_in_re         (fft_in_re),
    .fft_in_im         (fft_in_im),
    .fft_in_tag        (fft_in_tag),
    .fft_out_valid     (fft_out_valid),
    .fft_out_start     (fft_out_start),
    .fft_out_index     (fft_out_index),
    .fft_out_re        (fft_out_re),
    .fft_out_im        (fft_out_im),
    .fft_out_tag       (fft_out_tag),
    .spc_tdata         (spc_data),
    .spc_tvalid        (recon_spc_valid),
    .spc_tready        (spc_ready),
    .spc_tlast         (spc_last),
    .busy              (recon_busy)
  );

  assign head_pop  = recon_head_pop && recon_on;
  assign spc_valid = recon_spc_valid && recon_on;

  pbl_fft #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_fft (
    .clk       (fft_clk),
    .rst_n     (rst_n),
    .in_valid  (recon_fft_valid && recon_on),
    .in_start  (fft_in_start),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .in_tag    (fft_in_tag),
    .out_valid (fft_out_valid),
    .out_start (fft_out_start),
    .out_index (fft_out_index),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im),
    .out_tag   (fft_out_tag),
    .busy      (fft_busy)
  );

  // MEMORY READS IN FLIGHT
  logic [2:0] reads_out;

  always_ff @(posedge datapath_clk or negedge rst_n)
    if (!rst_n) reads_out <= '0;
    else        reads_out <= {reads_out[1:0], (smb_en || chm_en) && recon_on};

  assign read_pending = reads_out != '0;

  // FLAGS
  assign equalize_check = equalize_alone && !(fft_busy || head_valid || read_pending || !rst_n);
  assign credits_check  = credits_alone && !(fft_busy || head_valid || read_pending || !rst_n);

endmodule
