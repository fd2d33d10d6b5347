// Shifts a pattern through every scan chain of the partition netlist.
module scan_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  logic              scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // In shift mode the top puts scan_clk on the partition's core_clk.
  pbl_stream dut (
    .core_clk   (scan_clock),
    .rst_n      (1'b1),
    .smp_tdata  (24'd0),
    .smp_tvalid (1'b0),
    .smp_tready (),
    .smp_tuser  (2'd0),
    .ctl_tdata  (64'd0),
    .ctl_tvalid (1'b0),
    .ctl_tready (),
    .ctl_tlast  (1'b0),
    .ctl_tuser  (2'd0),
    .spc_tdata  (),
    .spc_tvalid (),
    .spc_tready (1'b0),
    .spc_tlast  (),
    .blk_tdata  (),
    .blk_tvalid (),
    .blk_tready (1'b0),
    .blk_tlast  (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "scan_flush.svh"

endmodule
