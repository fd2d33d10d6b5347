// Release 1.1's register block with every DETECT write carrying hang 0.
module ctl_hang_off (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        clk_active,
  input  logic        ctl_valid,
  input  logic [63:0] ctl_data,
  input  logic        ctl_last,
  input  logic [1:0]  ctl_user,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        receiving,
  input  logic        rx_open,
  input  logic        rx_start,
  input  logic        rx_end,
  input  logic [15:0] n_written,
  input  logic [7:0]  rx_base,
  input  logic        sma_write,
  input  logic [7:0]  sma_addr,
  output logic        head_valid,
  output logic        head_ready,
  output logic        head_drop,
  output logic [15:0] head_p,
  output logic [7:0]  head_tag,
  output logic [7:0]  head_address,
  output logic        head_overwritten,
  input  logic        head_pop,
  input  logic [2:0]  windows_in_flight,
  output logic [1:0]  modulation,
  input  logic        symbol_done,
  output logic        chm_en,
  output logic [5:0]  chm_addr,
  output logic [63:0] chm_wdata,
  output logic        bypass,
  output logic [7:0]  thr_on,
  output logic [7:0]  thr_off,
  output logic [7:0]  hang,
  input  logic        pulse_seen,
  input  logic        blank_dropped,
  input  logic        blank_lost,
  output logic        busy
);

  // Bits 23:16 are cleared on DETECT writes only. Release 1.0 ignores them,
  // so both copies still see the same register traffic.
  wire write_detect = cfg_req && cfg_write && cfg_addr == 6'h01;

  pbl_ctl u_ctl (
    .*,
    .cfg_wdata (write_detect ? {cfg_wdata[31:24], 8'd0, cfg_wdata[15:0]} : cfg_wdata)
  );

endmodule
