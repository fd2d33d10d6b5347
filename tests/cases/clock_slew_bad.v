// A clock driven by the smallest buffer over 2.5 mm of wire to eight flops.
module clock_slew_bad (clk, d, q);
  input clk;
  input d;
  output q;

  wire far_clk;
  wire reset_n;
  wire [6:0] stage;

  sg13g2_buf_1 u_weak_drive (.A(clk), .X(far_clk));
  sg13g2_tiehi u_reset_tie (.L_HI(reset_n));

  sg13g2_dfrbpq_1 u_far_flop0 (.CLK(far_clk), .D(d), .RESET_B(reset_n), .Q(stage[0]));
  sg13g2_dfrbpq_1 u_far_flop1 (.CLK(far_clk), .D(stage[0]), .RESET_B(reset_n), .Q(stage[1]));
  sg13g2_dfrbpq_1 u_far_flop2 (.CLK(far_clk), .D(stage[1]), .RESET_B(reset_n), .Q(stage[2]));
  sg13g2_dfrbpq_1 u_far_flop3 (.CLK(far_clk), .D(stage[2]), .RESET_B(reset_n), .Q(stage[3]));
  sg13g2_dfrbpq_1 u_far_flop4 (.CLK(far_clk), .D(stage[3]), .RESET_B(reset_n), .Q(stage[4]));
  sg13g2_dfrbpq_1 u_far_flop5 (.CLK(far_clk), .D(stage[4]), .RESET_B(reset_n), .Q(stage[5]));
  sg13g2_dfrbpq_1 u_far_flop6 (.CLK(far_clk), .D(stage[5]), .RESET_B(reset_n), .Q(stage[6]));
  sg13g2_dfrbpq_1 u_far_flop7 (.CLK(far_clk), .D(stage[6]), .RESET_B(reset_n), .Q(q));
endmodule
