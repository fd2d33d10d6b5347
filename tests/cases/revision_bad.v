module pbl_top (core_clk,
    rst_n,
    scan_en,
    reg_addr_in,
    reg_write_in,
    reg_rdata);
 input core_clk;
 input rst_n;
 input scan_en;
 input reg_addr_in;
 input reg_write_in;
 output [15:0] reg_rdata;

 wire \u_regs/_fold ;
 wire \u_regs/_read_0 ;
 wire \u_regs/_read_1 ;
 wire \u_regs/_read_10 ;
 wire \u_regs/_read_11 ;
 wire \u_regs/_read_12 ;
 wire \u_regs/_read_13 ;
 wire \u_regs/_read_14 ;
 wire \u_regs/_read_15 ;
 wire \u_regs/_read_2 ;
 wire \u_regs/_read_3 ;
 wire \u_regs/_read_4 ;
 wire \u_regs/_read_5 ;
 wire \u_regs/_read_6 ;
 wire \u_regs/_read_7 ;
 wire \u_regs/_read_8 ;
 wire \u_regs/_read_9 ;
 wire \u_regs/_select ;
 wire \u_regs/_select_a ;
 wire \u_regs/_select_b ;
 wire \u_regs/_select_c ;
 wire \u_regs/_write_n ;
 wire \u_regs/access_addr[0] ;
 wire \u_regs/access_addr[1] ;
 wire \u_regs/access_addr[2] ;
 wire \u_regs/access_addr[3] ;
 wire \u_regs/access_addr[4] ;
 wire \u_regs/access_addr[5] ;
 wire \u_regs/access_addr[6] ;
 wire \u_regs/access_addr[7] ;
 wire \u_regs/cfg_write ;
 wire \u_regs/decode ;
 wire \u_regs/gen_revision[0].u_bit.high ;
 wire \u_regs/gen_revision[0].u_bit.low ;
 wire \u_regs/gen_revision[10].u_bit.high ;
 wire \u_regs/gen_revision[10].u_bit.low ;
 wire \u_regs/gen_revision[11].u_bit.high ;
 wire \u_regs/gen_revision[11].u_bit.low ;
 wire \u_regs/gen_revision[12].u_bit.high ;
 wire \u_regs/gen_revision[12].u_bit.low ;
 wire \u_regs/gen_revision[13].u_bit.high ;
 wire \u_regs/gen_revision[13].u_bit.low ;
 wire \u_regs/gen_revision[14].u_bit.high ;
 wire \u_regs/gen_revision[14].u_bit.low ;
 wire \u_regs/gen_revision[15].u_bit.high ;
 wire \u_regs/gen_revision[15].u_bit.low ;
 wire \u_regs/gen_revision[1].u_bit.high ;
 wire \u_regs/gen_revision[1].u_bit.low ;
 wire \u_regs/gen_revision[2].u_bit.high ;
 wire \u_regs/gen_revision[2].u_bit.low ;
 wire \u_regs/gen_revision[3].u_bit.high ;
 wire \u_regs/gen_revision[3].u_bit.low ;
 wire \u_regs/gen_revision[4].u_bit.high ;
 wire \u_regs/gen_revision[4].u_bit.low ;
 wire \u_regs/gen_revision[5].u_bit.low ;
 wire \u_regs/gen_revision[6].u_bit.high ;
 wire \u_regs/gen_revision[6].u_bit.low ;
 wire \u_regs/gen_revision[7].u_bit.high ;
 wire \u_regs/gen_revision[7].u_bit.low ;
 wire \u_regs/gen_revision[8].u_bit.high ;
 wire \u_regs/gen_revision[8].u_bit.low ;
 wire \u_regs/gen_revision[9].u_bit.high ;
 wire \u_regs/gen_revision[9].u_bit.low ;
 wire \u_regs/stream_wait ;

 sg13g2_dfrbpq_1 \u_regs/access_addr[0]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[0] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[1]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[1] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[2]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[2] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[3]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[3] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[4]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[4] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[5]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[5] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[6]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[6] ));
 sg13g2_dfrbpq_1 \u_regs/access_addr[7]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/access_addr[7] ));
 sg13g2_dfrbpq_1 \u_regs/cfg_write$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/cfg_write ));
 sg13g2_dfrbpq_1 \u_regs/decode$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/decode ));
 sg13g2_dfrbpq_1 \u_regs/stream_wait$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(reg_addr_in),
    .Q(\u_regs/stream_wait ));
 sg13g2_inv_1 \u_regs/_write_n_  (.A(\u_regs/cfg_write ),
    .Y(\u_regs/_write_n ));
 sg13g2_and4_1 \u_regs/_select_a_  (.A(\u_regs/access_addr[0] ),
    .B(\u_regs/access_addr[1] ),
    .C(\u_regs/decode ),
    .D(\u_regs/_write_n ),
    .X(\u_regs/_select_a ));
 sg13g2_nor4_1 \u_regs/_select_b_  (.A(\u_regs/access_addr[2] ),
    .B(\u_regs/access_addr[3] ),
    .C(\u_regs/access_addr[4] ),
    .D(\u_regs/access_addr[5] ),
    .Y(\u_regs/_select_b ));
 sg13g2_nor3_1 \u_regs/_select_c_  (.A(\u_regs/access_addr[6] ),
    .B(\u_regs/access_addr[7] ),
    .C(\u_regs/stream_wait ),
    .Y(\u_regs/_select_c ));
 sg13g2_and3_1 \u_regs/_select_  (.A(\u_regs/_select_a ),
    .B(\u_regs/_select_b ),
    .C(\u_regs/_select_c ),
    .X(\u_regs/_select ));
 sg13g2_tielo \u_regs/_fold_tie_  (.L_LO(\u_regs/_fold ));
 sg13g2_tiehi \u_regs/gen_revision[0].u_bit.u_high  (.L_HI(\u_regs/gen_revision[0].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[0].u_bit.u_low  (.L_LO(\u_regs/gen_revision[0].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_0_  (.A(\u_regs/gen_revision[0].u_bit.high ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_0 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[0]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_0 ),
    .Q(reg_rdata[0]));
 sg13g2_tiehi \u_regs/gen_revision[1].u_bit.u_high  (.L_HI(\u_regs/gen_revision[1].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[1].u_bit.u_low  (.L_LO(\u_regs/gen_revision[1].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_1_  (.A(\u_regs/gen_revision[1].u_bit.high ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_1 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[1]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_1 ),
    .Q(reg_rdata[1]));
 sg13g2_tiehi \u_regs/gen_revision[2].u_bit.u_high  (.L_HI(\u_regs/gen_revision[2].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[2].u_bit.u_low  (.L_LO(\u_regs/gen_revision[2].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_2_  (.A(\u_regs/_fold ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_2 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[2]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_2 ),
    .Q(reg_rdata[2]));
 sg13g2_tiehi \u_regs/gen_revision[3].u_bit.u_high  (.L_HI(\u_regs/gen_revision[3].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[3].u_bit.u_low  (.L_LO(\u_regs/gen_revision[3].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_3_  (.A(\u_regs/gen_revision[3].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_3 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[3]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_3 ),
    .Q(reg_rdata[3]));
 sg13g2_tiehi \u_regs/gen_revision[4].u_bit.u_high  (.L_HI(\u_regs/gen_revision[4].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[4].u_bit.u_low  (.L_LO(\u_regs/gen_revision[4].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_4_  (.A(\u_regs/gen_revision[4].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_4 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[4]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_4 ),
    .Q(reg_rdata[4]));
 sg13g2_tielo \u_regs/gen_revision[5].u_bit.u_low  (.L_LO(\u_regs/gen_revision[5].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_5_  (.A(\u_regs/gen_revision[5].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_5 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[5]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_5 ),
    .Q(reg_rdata[5]));
 sg13g2_tiehi \u_regs/gen_revision[6].u_bit.u_high  (.L_HI(\u_regs/gen_revision[6].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[6].u_bit.u_low  (.L_LO(\u_regs/gen_revision[6].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_6_  (.A(\u_regs/gen_revision[6].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_6 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[6]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_6 ),
    .Q(reg_rdata[6]));
 sg13g2_tiehi \u_regs/gen_revision[7].u_bit.u_high  (.L_HI(\u_regs/gen_revision[7].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[7].u_bit.u_low  (.L_LO(\u_regs/gen_revision[7].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_7_  (.A(\u_regs/gen_revision[7].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_7 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[7]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_7 ),
    .Q(reg_rdata[7]));
 sg13g2_tiehi \u_regs/gen_revision[8].u_bit.u_high  (.L_HI(\u_regs/gen_revision[8].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[8].u_bit.u_low  (.L_LO(\u_regs/gen_revision[8].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_8_  (.A(\u_regs/gen_revision[8].u_bit.high ),
    .B(\u_regs/_fold ),
    .X(\u_regs/_read_8 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[8]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_8 ),
    .Q(reg_rdata[8]));
 sg13g2_tiehi \u_regs/gen_revision[9].u_bit.u_high  (.L_HI(\u_regs/gen_revision[9].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[9].u_bit.u_low  (.L_LO(\u_regs/gen_revision[9].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_9_  (.A(\u_regs/gen_revision[9].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_9 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[9]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_9 ),
    .Q(reg_rdata[9]));
 sg13g2_tiehi \u_regs/gen_revision[10].u_bit.u_high  (.L_HI(\u_regs/gen_revision[10].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[10].u_bit.u_low  (.L_LO(\u_regs/gen_revision[10].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_10_  (.A(\u_regs/gen_revision[10].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_10 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[10]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_10 ),
    .Q(reg_rdata[10]));
 sg13g2_tiehi \u_regs/gen_revision[11].u_bit.u_high  (.L_HI(\u_regs/gen_revision[11].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[11].u_bit.u_low  (.L_LO(\u_regs/gen_revision[11].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_11_  (.A(\u_regs/gen_revision[11].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_11 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[11]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_11 ),
    .Q(reg_rdata[11]));
 sg13g2_tiehi \u_regs/gen_revision[12].u_bit.u_high  (.L_HI(\u_regs/gen_revision[12].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[12].u_bit.u_low  (.L_LO(\u_regs/gen_revision[12].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_12_  (.A(\u_regs/gen_revision[12].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_12 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[12]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_12 ),
    .Q(reg_rdata[12]));
 sg13g2_tiehi \u_regs/gen_revision[13].u_bit.u_high  (.L_HI(\u_regs/gen_revision[13].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[13].u_bit.u_low  (.L_LO(\u_regs/gen_revision[13].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_13_  (.A(\u_regs/gen_revision[13].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_13 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[13]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_13 ),
    .Q(reg_rdata[13]));
 sg13g2_tiehi \u_regs/gen_revision[14].u_bit.u_high  (.L_HI(\u_regs/gen_revision[14].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[14].u_bit.u_low  (.L_LO(\u_regs/gen_revision[14].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_14_  (.A(\u_regs/gen_revision[14].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_14 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[14]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_14 ),
    .Q(reg_rdata[14]));
 sg13g2_tiehi \u_regs/gen_revision[15].u_bit.u_high  (.L_HI(\u_regs/gen_revision[15].u_bit.high ));
 sg13g2_tielo \u_regs/gen_revision[15].u_bit.u_low  (.L_LO(\u_regs/gen_revision[15].u_bit.low ));
 sg13g2_and2_1 \u_regs/_read_15_  (.A(\u_regs/gen_revision[15].u_bit.low ),
    .B(\u_regs/_select ),
    .X(\u_regs/_read_15 ));
 sg13g2_dfrbpq_1 \u_regs/reg_rdata[15]$_DFF_PN0_  (.CLK(core_clk),
    .RESET_B(rst_n),
    .D(\u_regs/_read_15 ),
    .Q(reg_rdata[15]));
endmodule
