// One stream partition: front end, transform engine and reconstruction.
module pbl_stream #(
  parameter int FFT_WIDTH = 12
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [23:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [1:0]  smp_tuser,

  input  logic [63:0] ctl_tdata,
  input  logic        ctl_tvalid,
  output logic        ctl_tready,
  input  logic        ctl_tlast,
  input  logic [1:0]  ctl_tuser,

  output logic [63:0] spc_tdata,
  output logic        spc_tvalid,
  input  logic        spc_tready,
  output logic        spc_tlast,

  output logic [31:0] blk_tdata,
  output logic        blk_tvalid,
  input  logic        blk_tready,
  output logic        blk_tlast,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int TAG_WIDTH = 8;

  // INPUT PIN REGISTERS
  logic        smp_valid, ctl_valid, cfg_valid;
  logic [23:0] smp_data;
  logic [1:0]  smp_user;
  logic [63:0] ctl_data;
  logic        ctl_last;
  logic [1:0]  ctl_user;
  logic        cfg_write_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_tready <= 1'b0;
      ctl_tready <= 1'b0;
      smp_valid  <= 1'b0;
      ctl_valid  <= 1'b0;
      cfg_valid  <= 1'b0;
    end else begin
      smp_tready <= 1'b1;
      ctl_tready <= 1'b1;
      smp_valid  <= smp_tvalid && smp_tready;
      ctl_valid  <= ctl_tvalid && ctl_tready;
      cfg_valid  <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    smp_data    <= smp_tdata;
    smp_user    <= smp_tuser;
    ctl_data    <= ctl_tdata;
    ctl_last    <= ctl_tlast;
    ctl_user    <= ctl_tuser;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // CLOCK GATES
  // All three gates hang off the free clock. The datapath enable covers the
  // other two, so the engine and reconstruction never tick without it. Every
  // gate is held open during reset, so the flops behind it see clock edges
  // with the reset low and the memory port registers load idle requests, even
  // where the reset is low from power-up and makes no edge of its own.
  logic datapath_clk, recon_clk, fft_clk;
  logic datapath_enable, recon_enable, fft_enable;
  logic datapath_on, recon_on;
  logic detect_busy, blank_busy, ctl_busy, recon_busy, fft_busy;
  logic read_pending;
  logic head_valid;
  logic recon_fft_valid;

  assign recon_enable    = recon_busy || fft_busy || head_valid || read_pending || !rst_n;
  assign fft_enable      = (recon_fft_valid && recon_on) || fft_busy || !rst_n;
  assign datapath_enable = smp_valid || ctl_valid || cfg_valid || detect_busy || blank_busy
                        || ctl_busy || recon_enable || fft_enable;

  // A unit's outputs count only in cycles where its clock takes an edge,
  // so a request held by a stopped clock is seen once.
  assign datapath_on = datapath_enable || scan_en;
  assign recon_on    = recon_enable || scan_en;

  pbl_clk_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  pbl_clk_gate u_recon_gate (
    .clk         (core_clk),
    .enable      (recon_enable),
    .test_enable (scan_en),
    .gclk        (recon_clk)
  );

  pbl_clk_gate u_fft_gate (
    .clk         (core_clk),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  // DETECTOR
  logic        trail_en;
  logic [7:0]  trail_addr;
  logic [31:0] sample_a_rdata;
  logic        step_valid, step_sample, step_start, step_last, step_h;
  logic [23:0] step_data;
  logic        pulse_seen, receiving;
  logic [7:0]  thr_on, thr_off;
  logic [7:0]  rx_base;

  pbl_detect u_detect (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_user     (smp_user),
    .thr_on       (thr_on),
    .thr_off      (thr_off),
    .trail_en     (trail_en),
    .trail_addr   (trail_addr),
    .trail_sample (sample_a_rdata[23:0]),
    .rx_base      (rx_base),
    .step_valid   (step_valid),
    .step_sample  (step_sample),
    .step_start   (step_start),
    .step_last    (step_last),
    .step_h       (step_h),
    .step_data    (step_data),
    .pulse        (pulse_seen),
    .window_open  (receiving),
    .busy         (detect_busy)
  );

  // BLANKER
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        blank_valid, blank_ready, blank_last;
  logic [31:0] blank_data;
  logic        rx_open, rx_start, rx_end;
  logic [15:0] n_written;
  logic        blank_dropped, blank_lost;
  logic        bypass;

  pbl_blank u_blank (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .bypass      (bypass),
    .step_valid  (step_valid),
    .step_sample (step_sample),
    .step_start  (step_start),
    .step_last   (step_last),
    .step_h      (step_h),
    .step_data   (step_data),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .blk_valid   (blank_valid),
    .blk_ready   (blank_ready),
    .blk_data    (blank_data),
    .blk_last    (blank_last),
    .rx_open     (rx_open),
    .rx_start    (rx_start),
    .rx_end      (rx_end),
    .n_written   (n_written),
    .rx_base     (rx_base),
    .dropped     (blank_dropped),
    .lost        (blank_lost),
    .busy        (blank_busy)
  );

  // CONTROL AND REGISTERS
  logic pulse_event, dropped_event, lost_event, symbol_event;
  logic        head_ready, head_drop, head_pop;
  logic [7:0]  head_tag, head_address;
  logic        head_overwritten;
  logic [2:0]  windows_in_flight;
  logic [1:0]  modulation;
  logic        recon_head_pop, recon_symbol_done, recon_overrun;
  logic        ctl_chm_en;
  logic [5:0]  ctl_chm_addr;
  logic [63:0] ctl_chm_wdata;

  assign head_pop = recon_head_pop && recon_on;

  pbl_ctl u_ctl (
    .clk               (datapath_clk),
    .reg_clk           (core_clk),
    .rst_n             (rst_n),
    .clk_active        (datapath_on),
    .ctl_valid         (ctl_valid),
    .ctl_data          (ctl_data),
    .ctl_last          (ctl_last),
    .ctl_user          (ctl_user),
    .cfg_req           (cfg_valid),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .receiving         (receiving),
    .rx_open           (rx_open),
    .rx_start          (rx_start),
    .rx_end            (rx_end),
    .n_written         (n_written),
    .rx_base           (rx_base),
    .sma_write         (write_en),
    .sma_addr          (write_addr),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_drop         (head_drop),
    .head_p            (),
    .head_tag          (head_tag),
    .head_address      (head_address),
    .head_overwritten  (head_overwritten),
    .head_pop          (head_pop),
    .windows_in_flight (windows_in_flight),
    .modulation        (modulation),
    .symbol_done       (symbol_event),
    .chm_en            (ctl_chm_en),
    .chm_addr          (ctl_chm_addr),
    .chm_wdata         (ctl_chm_wdata),
    .bypass            (bypass),
    .thr_on            (thr_on),
    .thr_off           (thr_off),
    .pulse_seen        (pulse_event),
    .blank_dropped     (dropped_event),
    .blank_lost        (lost_event),
    .busy              (ctl_busy)
  );

  // RECONSTRUCTION
  logic                        smb_en, spa_en, spb_en, chm_en;
  logic [7:0]                  smb_addr, spa_addr, spb_addr;
  logic [5:0]                  chm_addr;
  logic [31:0]                 smb_rdata, spa_wdata, spb_rdata;
  logic [63:0]                 chm_rdata;
  logic                        fft_in_start, fft_out_valid, fft_out_start;
  logic signed [FFT_WIDTH-1:0] fft_in_re, fft_in_im, fft_out_re, fft_out_im;
  logic [TAG_WIDTH-1:0]        fft_in_tag, fft_out_tag;
  logic [5:0]                  fft_out_index;
  logic [63:0]                 recon_spc_data;
  logic                        recon_spc_valid, recon_spc_ready, recon_spc_last;

  pbl_recon #(
    .FFT_WIDTH (FFT_WIDTH),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_recon (
    .clk               (recon_clk),
    .rst_n             (rst_n),
    .sma_write         (write_en),
    .sma_addr          (write_addr),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_drop         (head_drop),
    .head_address      (head_address),
    .head_overwritten  (head_overwritten),
    .head_tag          (head_tag),
    .head_pop          (recon_head_pop),
    .windows_in_flight (windows_in_flight),
    .modulation        (modulation),
    .symbol_done       (recon_symbol_done),
    .overrun           (recon_overrun),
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
    .spc_tdata         (recon_spc_data),
    .spc_tvalid        (recon_spc_valid),
    .spc_tready        (recon_spc_ready),
    .spc_tlast         (recon_spc_last),
    .busy              (recon_busy)
  );

  // EVENTS FOR THE COUNTERS
  // Each event is taken on the free clock in a cycle where its own unit
  // takes an edge, so the counters see it once.

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_event   <= 1'b0;
      dropped_event <= 1'b0;
      lost_event    <= 1'b0;
      symbol_event  <= 1'b0;
    end else begin
      pulse_event   <= pulse_seen && datapath_on;
      dropped_event <= blank_dropped && datapath_on;
      lost_event    <= blank_lost && datapath_on;
      symbol_event  <= recon_symbol_done && recon_on;
    end
  end

  // TRANSFORM ENGINE
  pbl_fft #(
    .FFT_WIDTH (FFT_WIDTH),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fft (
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

  // SAMPLE MEMORY
  logic smb_request, chm_request;
  logic [2:0] reads_out;

  assign smb_request = smb_en && recon_on;
  assign chm_request = chm_en && recon_on;

  pbl_sram_2p_256x32 u_sample_mem (
    .clk     (datapath_clk),
    .a_en    (trail_en || write_en),
    .a_we    (write_en),
    .a_addr  (write_en ? write_addr : trail_addr),
    .a_wdata (write_data),
    .a_rdata (sample_a_rdata),
    .b_en    (smb_request),
    .b_we    (1'b0),
    .b_addr  (smb_addr),
    .b_wdata ('0),
    .b_rdata (smb_rdata)
  );

  // Read data returns three edges after the request, and the reconstruction
  // clock is held on until it has arrived.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) reads_out <= '0;
    else        reads_out <= {reads_out[1:0], smb_request || chm_request};
  end

  assign read_pending = reads_out != '0;

  // SPECTRUM MEMORY
  pbl_sram_2p_256x32 u_spectrum_mem (
    .clk     (recon_clk),
    .a_en    (spa_en),
    .a_we    (1'b1),
    .a_addr  (spa_addr),
    .a_wdata (spa_wdata),
    .a_rdata (),
    .b_en    (spb_en),
    .b_we    (1'b0),
    .b_addr  (spb_addr),
    .b_wdata ('0),
    .b_rdata (spb_rdata)
  );

  // CHANNEL MEMORY
  pbl_sram_1p_64x64 u_channel_mem (
    .clk   (datapath_clk),
    .en    (ctl_chm_en || chm_request),
    .we    (ctl_chm_en),
    .addr  (ctl_chm_en ? ctl_chm_addr : chm_addr),
    .wdata (ctl_chm_wdata),
    .rdata (chm_rdata)
  );

  // OUTPUT PIN REGISTERS
  // The slices hold the pin registers. Each output's tready reaches only
  // the slice's own load enables, because the beat at the pin must change in
  // the cycle after it is taken.
  pbl_skid_buffer #(.WIDTH(65)) u_spc_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (recon_spc_valid && recon_on),
    .in_ready  (recon_spc_ready),
    .in_data   ({recon_spc_last, recon_spc_data}),
    .out_valid (spc_tvalid),
    .out_ready (spc_tready),
    .out_data  ({spc_tlast, spc_tdata})
  );

  pbl_skid_buffer #(.WIDTH(33)) u_blk_slice (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (blank_valid && datapath_on),
    .in_ready  (blank_ready),
    .in_data   ({blank_last, blank_data}),
    .out_valid (blk_tvalid),
    .out_ready (blk_tready),
    .out_data  ({blk_tlast, blk_tdata})
  );

  assign scan_out = '0;

  // ASSERTIONS
  sample_port_a_single: assert property (@(posedge datapath_clk) disable iff (!rst_n)
    !(trail_en && write_en))
    else $error("pbl_stream: trailing read and blanker write on sample port A together");

  channel_single: assert property (@(posedge datapath_clk) disable iff (!rst_n)
    !(ctl_chm_en && chm_request))
    else $error("pbl_stream: channel set write and reconstruction read together");

endmodule
