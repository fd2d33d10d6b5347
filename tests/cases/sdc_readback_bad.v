// One register between two ports, named as a written SDC does not expect.
module sdc_readback_bad (core_clk, rst_n, data_in, data_out);
 input core_clk;
 input rst_n;
 input data_in;
 output data_out;

 wire data_out_n;

 sg13g2_dfrbp_1 capture_reg (.CLK(core_clk), .D(data_in), .RESET_B(rst_n), .Q(data_out), .Q_N(data_out_n));
endmodule
