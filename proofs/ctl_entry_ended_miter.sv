// The position queue with and without the reset of entry_ended, on the same inputs.
module ctl_entry_ended_miter (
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
  input  logic        receiving,
  input  logic        rx_open,
  input  logic        rx_start,
  input  logic        rx_end,
  input  logic [15:0] n_written,
  input  logic [7:0]  rx_base,
  input  logic        sma_write,
  input  logic [7:0]  sma_addr,
  input  logic        head_pop,
  input  logic [2:0]  windows_in_flight,
  input  logic        symbol_done,
  input  logic        pulse_seen,
  input  logic        blank_dropped,
  input  logic        blank_lost,
  input  logic [7:0]  ended_in_reset
);

  // OUTPUTS OF BOTH COPIES
  localparam int OUT_BITS = 1 + 32 + 1 + 1 + 1 + 16 + 8 + 8 + 1 + 2 + 1 + 6 + 64 + 1 + 8 + 8 + 1;

  logic [OUT_BITS-1:0] original, mutant;

  pbl_ctl u_original (
    .clk, .reg_clk, .rst_n, .clk_active, .ctl_valid, .ctl_data, .ctl_last, .ctl_user, .cfg_req, .cfg_write, .cfg_addr,
    .cfg_wdata, .receiving, .rx_open, .rx_start, .rx_end, .n_written, .rx_base, .sma_write, .sma_addr, .head_pop,
    .windows_in_flight, .symbol_done, .pulse_seen, .blank_dropped, .blank_lost,
    .cfg_ack (original[0]), .cfg_rdata (original[32:1]), .head_valid (original[33]), .head_ready (original[34]),
    .head_drop (original[35]), .head_p (original[51:36]), .head_tag (original[59:52]), .head_address (original[67:60]),
    .head_overwritten (original[68]), .modulation (original[70:69]), .chm_en (original[71]), .chm_addr (original[77:72]),
    .chm_wdata (original[141:78]), .bypass (original[142]), .thr_on (original[150:143]), .thr_off (original[158:151]),
    .busy (original[159])
  );

  pbl_ctl_mutant u_mutant (
    .*,
    .cfg_ack (mutant[0]), .cfg_rdata (mutant[32:1]), .head_valid (mutant[33]), .head_ready (mutant[34]),
    .head_drop (mutant[35]), .head_p (mutant[51:36]), .head_tag (mutant[59:52]), .head_address (mutant[67:60]),
    .head_overwritten (mutant[68]), .modulation (mutant[70:69]), .chm_en (mutant[71]), .chm_addr (mutant[77:72]),
    .chm_wdata (mutant[141:78]), .bypass (mutant[142]), .thr_on (mutant[150:143]), .thr_off (mutant[158:151]),
    .busy (mutant[159])
  );

  always_comb assert (original == mutant);

endmodule
