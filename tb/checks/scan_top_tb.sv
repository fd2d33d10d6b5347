// Shifts a pattern through every scan chain of the top netlist and its partitions.
module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 22;

  logic              scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // The functional clocks stay low, since scan_mode puts scan_clk on every root.
  pbl_top dut (
    .lane0_clk           (1'b0),
    .lane0_frame         (1'b0),
    .lane0_data          (3'd0),
    .lane1_clk           (1'b0),
    .lane1_frame         (1'b0),
    .lane1_data          (3'd0),
    .lane2_clk           (1'b0),
    .lane2_frame         (1'b0),
    .lane2_data          (3'd0),
    .lane3_clk           (1'b0),
    .lane3_frame         (1'b0),
    .lane3_data          (3'd0),
    .s_axis_tdata        (64'd0),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (),
    .s_axis_tlast        (1'b0),
    .s_axis_tdest        (2'd0),
    .s_axis_tuser        (2'd0),
    .m_axis_spec_tdata   (),
    .m_axis_spec_tvalid  (),
    .m_axis_spec_tready  (1'b0),
    .m_axis_spec_tlast   (),
    .m_axis_spec_tid     (),
    .m_axis_blank_tdata  (),
    .m_axis_blank_tvalid (),
    .m_axis_blank_tready (1'b0),
    .m_axis_blank_tlast  (),
    .m_axis_blank_tid    (),
    .reg_req             (1'b0),
    .reg_ack             (),
    .reg_write           (1'b0),
    .reg_addr            (8'd0),
    .reg_wdata           (32'd0),
    .reg_rdata           (),
    .core_clk            (1'b0),
    .rst_n               (1'b1),
    .scan_clk            (scan_clock),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  `include "scan_flush.svh"

endmodule
