module pbl_detect(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  sg13g2_dfrbpq_1 \pulse$_DFF_PN0_  (
    .CLK(clk),
    .D(d),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule

module pbl_stream(core_clk, rst_n, a, b, y);
  input core_clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire _0_;
  wire _1_;
  sg13g2_nand2_1 _2_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  sg13g2_buf_1 _3_ (
    .A(_0_),
    .X(_1_)
  );
  pbl_detect u_detect (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(_1_),
    .q(y)
  );
endmodule
