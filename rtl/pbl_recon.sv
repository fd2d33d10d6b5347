// Iterative ICI reconstruction around the transform engine.
module pbl_recon #(
  parameter int FFT_WIDTH = 14,
  parameter int TAG_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // SAMPLE MEMORY WRITES
  input  logic                        sma_write,
  input  logic        [7:0]           sma_addr,

  // WINDOW QUEUE
  input  logic                        head_valid,
  input  logic                        head_ready,
  input  logic                        head_drop,
  input  logic        [7:0]           head_address,
  input  logic                        head_overwritten,
  input  logic        [7:0]           head_tag,
  output logic                        head_pop,
  output logic        [2:0]           windows_in_flight,
  input  logic        [1:0]           modulation,
  output logic                        symbol_done,
  output logic                        overrun,

  // MEMORIES
  output logic                        smb_en,
  output logic        [7:0]           smb_addr,
  input  logic        [31:0]          smb_rdata,
  output logic                        spa_en,
  output logic        [7:0]           spa_addr,
  output logic        [31:0]          spa_wdata,
  output logic                        spb_en,
  output logic        [7:0]           spb_addr,
  input  logic        [31:0]          spb_rdata,
  output logic                        chm_en,
  output logic        [5:0]           chm_addr,
  input  logic        [63:0]          chm_rdata,

  // ENGINE
  output logic                        fft_in_valid,
  output logic                        fft_in_start,
  output logic signed [FFT_WIDTH-1:0] fft_in_re,
  output logic signed [FFT_WIDTH-1:0] fft_in_im,
  output logic        [TAG_WIDTH-1:0] fft_in_tag,
  input  logic                        fft_out_valid,
  input  logic                        fft_out_start,
  input  logic        [5:0]           fft_out_index,
  input  logic signed [FFT_WIDTH-1:0] fft_out_re,
  input  logic signed [FFT_WIDTH-1:0] fft_out_im,
  input  logic        [TAG_WIDTH-1:0] fft_out_tag,

  // SPECTRUM STREAM
  output logic        [63:0]          spc_tdata,
  output logic                        spc_tvalid,
  input  logic                        spc_tready,
  output logic                        spc_tlast,

  output logic                        busy
);

  // SCHEDULER
  logic       window_start, window_drop, order_full;
  logic       frame_done, write_final, slot_free;
  logic [1:0] write_slot;
  logic [5:0] write_position;
  logic       sequencer_spb_en;
  logic [7:0] sequencer_spb_addr;
  logic       read_valid, read_start, read_use_x, read_conj;
  logic [4:0] read_tag;
  logic [7:0] slot_modulation;
  logic [3:0] slot_overrun;
  logic       sched_busy, refill_busy, equalize_busy, drain_busy;

  pbl_recon_sched u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_drop         (head_drop),
    .head_address      (head_address),
    .head_overwritten  (head_overwritten),
    .modulation        (modulation),
    .head_pop          (head_pop),
    .window_start      (window_start),
    .window_drop       (window_drop),
    .order_full        (order_full),
    .sma_write         (sma_write),
    .sma_addr          (sma_addr),
    .frame_done        (frame_done),
    .done_slot         (write_slot),
    .done_final        (write_final),
    .slot_free         (slot_free),
    .smb_en            (smb_en),
    .smb_addr          (smb_addr),
    .spb_en            (sequencer_spb_en),
    .spb_addr          (sequencer_spb_addr),
    .read_valid        (read_valid),
    .read_start        (read_start),
    .read_use_x        (read_use_x),
    .read_conj         (read_conj),
    .read_tag          (read_tag),
    .slot_modulation   (slot_modulation),
    .slot_overrun      (slot_overrun),
    .windows_in_flight (windows_in_flight),
    .busy              (sched_busy)
  );

  // ENGINE INPUT
  pbl_recon_refill #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_refill (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_valid   (read_valid),
    .read_start   (read_start),
    .read_use_x   (read_use_x),
    .read_conj    (read_conj),
    .read_tag     (read_tag),
    .smb_rdata    (smb_rdata),
    .spb_rdata    (spb_rdata),
    .fft_in_valid (fft_in_valid),
    .fft_in_start (fft_in_start),
    .fft_in_re    (fft_in_re),
    .fft_in_im    (fft_in_im),
    .fft_in_tag   (fft_in_tag),
    .busy         (refill_busy)
  );

  // ENGINE OUTPUT
  pbl_recon_equalize #(.FFT_WIDTH(FFT_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_equalize (
    .clk             (clk),
    .rst_n           (rst_n),
    .fft_out_valid   (fft_out_valid),
    .fft_out_index   (fft_out_index),
    .fft_out_re      (fft_out_re),
    .fft_out_im      (fft_out_im),
    .fft_out_tag     (fft_out_tag),
    .chm_en          (chm_en),
    .chm_addr        (chm_addr),
    .chm_rdata       (chm_rdata),
    .slot_modulation (slot_modulation),
    .spa_en          (spa_en),
    .spa_addr        (spa_addr),
    .spa_wdata       (spa_wdata),
    .write_final     (write_final),
    .write_slot      (write_slot),
    .write_position  (write_position),
    .frame_done      (frame_done),
    .busy            (equalize_busy)
  );

  // DRAIN
  logic       drain_read;
  logic [7:0] drain_addr;

  pbl_recon_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_start    (window_start),
    .window_drop     (window_drop),
    .head_tag        (head_tag),
    .order_full      (order_full),
    .slot_modulation (slot_modulation),
    .slot_overrun    (slot_overrun),
    .write_final     (write_final),
    .write_slot      (write_slot),
    .write_position  (write_position),
    .write_data      (spa_wdata),
    .port_busy       (sequencer_spb_en),
    .drain_read      (drain_read),
    .drain_addr      (drain_addr),
    .spb_rdata       (spb_rdata),
    .slot_free       (slot_free),
    .spc_tdata       (spc_tdata),
    .spc_tvalid      (spc_tvalid),
    .spc_tready      (spc_tready),
    .spc_tlast       (spc_tlast),
    .symbol_done     (symbol_done),
    .overrun         (overrun),
    .busy            (drain_busy)
  );

  // SPECTRUM PORT B
  assign spb_en   = sequencer_spb_en || drain_read;
  assign spb_addr = sequencer_spb_en ? sequencer_spb_addr : drain_addr;

  // The queue head counts as work because head_pop is combinational and the start
  // must be registered in the same cycle.
  assign busy = head_valid || sched_busy || refill_busy || equalize_busy || drain_busy;

  // ASSERTIONS
  spb_single_request: assert property (@(posedge clk) disable iff (!rst_n)
    !(sequencer_spb_en && drain_read))
    else $error("pbl_recon: engine input and drain both read spectrum port B");

  smb_forward_frames_only: assert property (@(posedge clk) disable iff (!rst_n)
    smb_en |-> read_valid && !read_conj)
    else $error("pbl_recon: sample port B read outside a forward frame");

  engine_output_start: assert property (@(posedge clk) disable iff (!rst_n)
    fft_out_valid |-> fft_out_start == (fft_out_index == 6'd0))
    else $error("pbl_recon: engine out_start does not match out_index");

endmodule
