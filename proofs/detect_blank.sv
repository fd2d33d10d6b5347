// Detector and blanker as the partition joins them, on one datapath clock.
module detect_blank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [1:0]  smp_user,
  input  logic [7:0]  thr_on,
  input  logic [7:0]  thr_off,
  input  logic [23:0] trail_sample,
  input  logic        bypass,
  input  logic        blk_ready,
  output logic        trail_en,
  output logic [7:0]  trail_addr,
  output logic        pulse,
  output logic        window_open,
  output logic        detect_busy,
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        blk_valid,
  output logic [31:0] blk_data,
  output logic        blk_last,
  output logic        rx_open,
  output logic        rx_start,
  output logic        rx_end,
  output logic [15:0] n_written,
  output logic [7:0]  rx_base,
  output logic        dropped,
  output logic        lost,
  output logic        blank_busy
);

  logic        step_valid, step_sample, step_start, step_last, step_h;
  logic [23:0] step_data;

  pbl_detect u_detect (
    .clk, .rst_n, .smp_valid, .smp_data, .smp_user, .thr_on, .thr_off, .trail_en, .trail_addr, .trail_sample, .rx_base,
    .step_valid, .step_sample, .step_start, .step_last, .step_h, .step_data, .pulse, .window_open,
    .busy (detect_busy)
  );

  pbl_blank u_blank (
    .clk, .rst_n, .bypass, .step_valid, .step_sample, .step_start, .step_last, .step_h, .step_data, .write_en,
    .write_addr, .write_data, .blk_valid, .blk_ready, .blk_data, .blk_last, .rx_open, .rx_start, .rx_end, .n_written,
    .rx_base, .dropped, .lost,
    .busy (blank_busy)
  );

endmodule
