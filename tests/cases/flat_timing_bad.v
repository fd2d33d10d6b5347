// Stand-in top whose fourth partition takes core_clk through six extra buffers.
module pbl_top (core_clk, rst_n, scan_en, scan_mode);
 input core_clk;
 input rst_n;
 input scan_en;
 input scan_mode;

 wire [5:0] late_clk;

 sg13g2_buf_1 late_buffer0 (.A(core_clk), .X(late_clk[0]));
 sg13g2_buf_1 late_buffer1 (.A(late_clk[0]), .X(late_clk[1]));
 sg13g2_buf_1 late_buffer2 (.A(late_clk[1]), .X(late_clk[2]));
 sg13g2_buf_1 late_buffer3 (.A(late_clk[2]), .X(late_clk[3]));
 sg13g2_buf_1 late_buffer4 (.A(late_clk[3]), .X(late_clk[4]));
 sg13g2_buf_1 late_buffer5 (.A(late_clk[4]), .X(late_clk[5]));

 pbl_stream u_stream0 (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
 pbl_stream u_stream1 (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
 pbl_stream u_stream2 (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
 pbl_stream u_stream3 (.core_clk(late_clk[5]), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode));
endmodule
