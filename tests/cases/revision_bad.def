VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 79 ;
    - u_regs/access_addr\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 20160 20160 ) N ;
    - u_regs/access_addr\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 24000 20160 ) N ;
    - u_regs/access_addr\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 27840 20160 ) N ;
    - u_regs/access_addr\[3\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 31680 20160 ) N ;
    - u_regs/access_addr\[4\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 35520 20160 ) N ;
    - u_regs/access_addr\[5\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 39360 20160 ) N ;
    - u_regs/access_addr\[6\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 43200 20160 ) N ;
    - u_regs/access_addr\[7\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 47040 20160 ) N ;
    - u_regs/cfg_write$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 50880 20160 ) N ;
    - u_regs/decode$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 54720 20160 ) N ;
    - u_regs/stream_wait$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 58560 20160 ) N ;
    - u_regs/_write_n_ sg13g2_inv_1 + PLACED ( 62400 20160 ) N ;
    - u_regs/_select_a_ sg13g2_and4_1 + PLACED ( 66240 20160 ) N ;
    - u_regs/_select_b_ sg13g2_nor4_1 + PLACED ( 70080 20160 ) N ;
    - u_regs/_select_c_ sg13g2_nor3_1 + PLACED ( 73920 20160 ) N ;
    - u_regs/_select_ sg13g2_and3_1 + PLACED ( 77760 20160 ) N ;
    - u_regs/_fold_tie_ sg13g2_tielo + PLACED ( 81600 20160 ) N ;
    - u_regs/gen_revision\[0\].u_bit.u_high sg13g2_tiehi + PLACED ( 85440 20160 ) N ;
    - u_regs/gen_revision\[0\].u_bit.u_low sg13g2_tielo + PLACED ( 89280 20160 ) N ;
    - u_regs/_read_0_ sg13g2_and2_1 + PLACED ( 93120 20160 ) N ;
    - u_regs/reg_rdata\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 96960 20160 ) N ;
    - u_regs/gen_revision\[1\].u_bit.u_high sg13g2_tiehi + PLACED ( 100800 20160 ) N ;
    - u_regs/gen_revision\[1\].u_bit.u_low sg13g2_tielo + PLACED ( 104640 20160 ) N ;
    - u_regs/_read_1_ sg13g2_and2_1 + PLACED ( 108480 20160 ) N ;
    - u_regs/reg_rdata\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 112320 20160 ) N ;
    - u_regs/gen_revision\[2\].u_bit.u_high sg13g2_tiehi + PLACED ( 116160 20160 ) N ;
    - u_regs/gen_revision\[2\].u_bit.u_low sg13g2_tielo + PLACED ( 120000 20160 ) N ;
    - u_regs/_read_2_ sg13g2_and2_1 + PLACED ( 123840 20160 ) N ;
    - u_regs/reg_rdata\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 127680 20160 ) N ;
    - u_regs/gen_revision\[3\].u_bit.u_high sg13g2_tiehi + PLACED ( 131520 20160 ) N ;
    - u_regs/gen_revision\[3\].u_bit.u_low sg13g2_tielo + PLACED ( 135360 20160 ) N ;
    - u_regs/_read_3_ sg13g2_and2_1 + PLACED ( 139200 20160 ) N ;
    - u_regs/reg_rdata\[3\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 143040 20160 ) N ;
    - u_regs/gen_revision\[4\].u_bit.u_high sg13g2_tiehi + PLACED ( 146880 20160 ) N ;
    - u_regs/gen_revision\[4\].u_bit.u_low sg13g2_tielo + PLACED ( 150720 20160 ) N ;
    - u_regs/_read_4_ sg13g2_and2_1 + PLACED ( 154560 20160 ) N ;
    - u_regs/reg_rdata\[4\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 158400 20160 ) N ;
    - u_regs/gen_revision\[5\].u_bit.u_low sg13g2_tielo + PLACED ( 162240 20160 ) N ;
    - u_regs/_read_5_ sg13g2_and2_1 + PLACED ( 166080 20160 ) N ;
    - u_regs/reg_rdata\[5\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 169920 20160 ) N ;
    - u_regs/gen_revision\[6\].u_bit.u_high sg13g2_tiehi + PLACED ( 20160 23940 ) N ;
    - u_regs/gen_revision\[6\].u_bit.u_low sg13g2_tielo + PLACED ( 24000 23940 ) N ;
    - u_regs/_read_6_ sg13g2_and2_1 + PLACED ( 27840 23940 ) N ;
    - u_regs/reg_rdata\[6\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 31680 23940 ) N ;
    - u_regs/gen_revision\[7\].u_bit.u_high sg13g2_tiehi + PLACED ( 35520 23940 ) N ;
    - u_regs/gen_revision\[7\].u_bit.u_low sg13g2_tielo + PLACED ( 39360 23940 ) N ;
    - u_regs/_read_7_ sg13g2_and2_1 + PLACED ( 43200 23940 ) N ;
    - u_regs/reg_rdata\[7\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 47040 23940 ) N ;
    - u_regs/gen_revision\[8\].u_bit.u_high sg13g2_tiehi + PLACED ( 50880 23940 ) N ;
    - u_regs/gen_revision\[8\].u_bit.u_low sg13g2_tielo + PLACED ( 54720 23940 ) N ;
    - u_regs/_read_8_ sg13g2_and2_1 + PLACED ( 58560 23940 ) N ;
    - u_regs/reg_rdata\[8\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 62400 23940 ) N ;
    - u_regs/gen_revision\[9\].u_bit.u_high sg13g2_tiehi + PLACED ( 66240 23940 ) N ;
    - u_regs/gen_revision\[9\].u_bit.u_low sg13g2_tielo + PLACED ( 70080 23940 ) N ;
    - u_regs/_read_9_ sg13g2_and2_1 + PLACED ( 73920 23940 ) N ;
    - u_regs/reg_rdata\[9\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 77760 23940 ) N ;
    - u_regs/gen_revision\[10\].u_bit.u_high sg13g2_tiehi + PLACED ( 81600 23940 ) N ;
    - u_regs/gen_revision\[10\].u_bit.u_low sg13g2_tielo + PLACED ( 85440 23940 ) N ;
    - u_regs/_read_10_ sg13g2_and2_1 + PLACED ( 89280 23940 ) N ;
    - u_regs/reg_rdata\[10\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 93120 23940 ) N ;
    - u_regs/gen_revision\[11\].u_bit.u_high sg13g2_tiehi + PLACED ( 96960 23940 ) N ;
    - u_regs/gen_revision\[11\].u_bit.u_low sg13g2_tielo + PLACED ( 100800 23940 ) N ;
    - u_regs/_read_11_ sg13g2_and2_1 + PLACED ( 104640 23940 ) N ;
    - u_regs/reg_rdata\[11\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 108480 23940 ) N ;
    - u_regs/gen_revision\[12\].u_bit.u_high sg13g2_tiehi + PLACED ( 112320 23940 ) N ;
    - u_regs/gen_revision\[12\].u_bit.u_low sg13g2_tielo + PLACED ( 116160 23940 ) N ;
    - u_regs/_read_12_ sg13g2_and2_1 + PLACED ( 120000 23940 ) N ;
    - u_regs/reg_rdata\[12\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 123840 23940 ) N ;
    - u_regs/gen_revision\[13\].u_bit.u_high sg13g2_tiehi + PLACED ( 127680 23940 ) N ;
    - u_regs/gen_revision\[13\].u_bit.u_low sg13g2_tielo + PLACED ( 131520 23940 ) N ;
    - u_regs/_read_13_ sg13g2_and2_1 + PLACED ( 135360 23940 ) N ;
    - u_regs/reg_rdata\[13\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 139200 23940 ) N ;
    - u_regs/gen_revision\[14\].u_bit.u_high sg13g2_tiehi + PLACED ( 143040 23940 ) N ;
    - u_regs/_read_14_ sg13g2_and2_1 + PLACED ( 146880 23940 ) N ;
    - u_regs/reg_rdata\[14\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 150720 23940 ) N ;
    - u_regs/gen_revision\[15\].u_bit.u_high sg13g2_tiehi + PLACED ( 154560 23940 ) N ;
    - u_regs/gen_revision\[15\].u_bit.u_low sg13g2_tielo + PLACED ( 158400 23940 ) N ;
    - u_regs/_read_15_ sg13g2_and2_1 + PLACED ( 162240 23940 ) N ;
    - u_regs/reg_rdata\[15\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 166080 23940 ) N ;
END COMPONENTS
PINS 21 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - reg_addr_in + NET reg_addr_in + DIRECTION INPUT + USE SIGNAL ;
    - reg_write_in + NET reg_write_in + DIRECTION INPUT + USE SIGNAL ;
    - reg_rdata\[0\] + NET reg_rdata\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[1\] + NET reg_rdata\[1\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[2\] + NET reg_rdata\[2\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[3\] + NET reg_rdata\[3\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[4\] + NET reg_rdata\[4\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[5\] + NET reg_rdata\[5\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[6\] + NET reg_rdata\[6\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[7\] + NET reg_rdata\[7\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[8\] + NET reg_rdata\[8\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[9\] + NET reg_rdata\[9\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[10\] + NET reg_rdata\[10\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[11\] + NET reg_rdata\[11\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[12\] + NET reg_rdata\[12\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[13\] + NET reg_rdata\[13\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[14\] + NET reg_rdata\[14\] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata\[15\] + NET reg_rdata\[15\] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 85 ;
    - core_clk ( PIN core_clk ) ( u_regs/access_addr\[0\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[1\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[2\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[3\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[4\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[5\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[6\]$_DFF_PN0_ CLK ) ( u_regs/access_addr\[7\]$_DFF_PN0_ CLK ) ( u_regs/cfg_write$_DFF_PN0_ CLK ) ( u_regs/decode$_DFF_PN0_ CLK ) ( u_regs/stream_wait$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[0\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[1\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[2\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[3\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[4\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[5\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[6\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[7\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[8\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[9\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[10\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[11\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[12\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[13\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[14\]$_DFF_PN0_ CLK ) ( u_regs/reg_rdata\[15\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - reg_addr_in ( PIN reg_addr_in ) ( u_regs/access_addr\[0\]$_DFF_PN0_ D ) ( u_regs/access_addr\[1\]$_DFF_PN0_ D ) ( u_regs/access_addr\[2\]$_DFF_PN0_ D ) ( u_regs/access_addr\[3\]$_DFF_PN0_ D ) ( u_regs/access_addr\[4\]$_DFF_PN0_ D ) ( u_regs/access_addr\[5\]$_DFF_PN0_ D ) ( u_regs/access_addr\[6\]$_DFF_PN0_ D ) ( u_regs/access_addr\[7\]$_DFF_PN0_ D ) ( u_regs/cfg_write$_DFF_PN0_ D ) ( u_regs/decode$_DFF_PN0_ D ) ( u_regs/stream_wait$_DFF_PN0_ D ) + USE SIGNAL ;
    - reg_rdata\[0\] ( PIN reg_rdata\[0\] ) ( u_regs/reg_rdata\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[10\] ( PIN reg_rdata\[10\] ) ( u_regs/reg_rdata\[10\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[11\] ( PIN reg_rdata\[11\] ) ( u_regs/reg_rdata\[11\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[12\] ( PIN reg_rdata\[12\] ) ( u_regs/reg_rdata\[12\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[13\] ( PIN reg_rdata\[13\] ) ( u_regs/reg_rdata\[13\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[14\] ( PIN reg_rdata\[14\] ) ( u_regs/reg_rdata\[14\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[15\] ( PIN reg_rdata\[15\] ) ( u_regs/reg_rdata\[15\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[1\] ( PIN reg_rdata\[1\] ) ( u_regs/reg_rdata\[1\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[2\] ( PIN reg_rdata\[2\] ) ( u_regs/reg_rdata\[2\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[3\] ( PIN reg_rdata\[3\] ) ( u_regs/reg_rdata\[3\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[4\] ( PIN reg_rdata\[4\] ) ( u_regs/reg_rdata\[4\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[5\] ( PIN reg_rdata\[5\] ) ( u_regs/reg_rdata\[5\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[6\] ( PIN reg_rdata\[6\] ) ( u_regs/reg_rdata\[6\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[7\] ( PIN reg_rdata\[7\] ) ( u_regs/reg_rdata\[7\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[8\] ( PIN reg_rdata\[8\] ) ( u_regs/reg_rdata\[8\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_rdata\[9\] ( PIN reg_rdata\[9\] ) ( u_regs/reg_rdata\[9\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - reg_write_in ( PIN reg_write_in ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_regs/access_addr\[0\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[1\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[2\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[3\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[4\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[5\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[6\]$_DFF_PN0_ RESET_B ) ( u_regs/access_addr\[7\]$_DFF_PN0_ RESET_B ) ( u_regs/cfg_write$_DFF_PN0_ RESET_B ) ( u_regs/decode$_DFF_PN0_ RESET_B ) ( u_regs/stream_wait$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[0\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[1\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[2\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[3\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[4\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[5\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[6\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[7\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[8\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[9\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[10\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[11\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[12\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[13\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[14\]$_DFF_PN0_ RESET_B ) ( u_regs/reg_rdata\[15\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - u_regs/_fold ( u_regs/_fold_tie_ L_LO ) ( u_regs/_read_2_ A ) ( u_regs/_read_8_ B ) + USE SIGNAL ;
    - u_regs/_read_0 ( u_regs/_read_0_ X ) ( u_regs/reg_rdata\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_1 ( u_regs/_read_1_ X ) ( u_regs/reg_rdata\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_10 ( u_regs/_read_10_ X ) ( u_regs/reg_rdata\[10\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_11 ( u_regs/_read_11_ X ) ( u_regs/reg_rdata\[11\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_12 ( u_regs/_read_12_ X ) ( u_regs/reg_rdata\[12\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_13 ( u_regs/_read_13_ X ) ( u_regs/reg_rdata\[13\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_14 ( u_regs/_read_14_ X ) ( u_regs/reg_rdata\[14\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_15 ( u_regs/_read_15_ X ) ( u_regs/reg_rdata\[15\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_2 ( u_regs/_read_2_ X ) ( u_regs/reg_rdata\[2\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_3 ( u_regs/_read_3_ X ) ( u_regs/reg_rdata\[3\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_4 ( u_regs/_read_4_ X ) ( u_regs/reg_rdata\[4\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_5 ( u_regs/_read_5_ X ) ( u_regs/reg_rdata\[5\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_6 ( u_regs/_read_6_ X ) ( u_regs/reg_rdata\[6\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_7 ( u_regs/_read_7_ X ) ( u_regs/reg_rdata\[7\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_8 ( u_regs/_read_8_ X ) ( u_regs/reg_rdata\[8\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_read_9 ( u_regs/_read_9_ X ) ( u_regs/reg_rdata\[9\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_regs/_select ( u_regs/_select_ X ) ( u_regs/_read_0_ B ) ( u_regs/_read_1_ B ) ( u_regs/_read_2_ B ) ( u_regs/_read_3_ B ) ( u_regs/_read_4_ B ) ( u_regs/_read_5_ B ) ( u_regs/_read_6_ B ) ( u_regs/_read_7_ B ) ( u_regs/_read_9_ B ) ( u_regs/_read_10_ B ) ( u_regs/_read_11_ B ) ( u_regs/_read_12_ B ) ( u_regs/_read_13_ B ) ( u_regs/_read_14_ B ) ( u_regs/_read_15_ B ) + USE SIGNAL ;
    - u_regs/_select_a ( u_regs/_select_a_ X ) ( u_regs/_select_ A ) + USE SIGNAL ;
    - u_regs/_select_b ( u_regs/_select_b_ Y ) ( u_regs/_select_ B ) + USE SIGNAL ;
    - u_regs/_select_c ( u_regs/_select_c_ Y ) ( u_regs/_select_ C ) + USE SIGNAL ;
    - u_regs/_write_n ( u_regs/_write_n_ Y ) ( u_regs/_select_a_ D ) + USE SIGNAL ;
    - u_regs/access_addr\[0\] ( u_regs/access_addr\[0\]$_DFF_PN0_ Q ) ( u_regs/_select_a_ A ) + USE SIGNAL ;
    - u_regs/access_addr\[1\] ( u_regs/access_addr\[1\]$_DFF_PN0_ Q ) ( u_regs/_select_a_ B ) + USE SIGNAL ;
    - u_regs/access_addr\[2\] ( u_regs/access_addr\[2\]$_DFF_PN0_ Q ) ( u_regs/_select_b_ A ) + USE SIGNAL ;
    - u_regs/access_addr\[3\] ( u_regs/access_addr\[3\]$_DFF_PN0_ Q ) ( u_regs/_select_b_ B ) + USE SIGNAL ;
    - u_regs/access_addr\[4\] ( u_regs/access_addr\[4\]$_DFF_PN0_ Q ) ( u_regs/_select_b_ C ) + USE SIGNAL ;
    - u_regs/access_addr\[5\] ( u_regs/access_addr\[5\]$_DFF_PN0_ Q ) ( u_regs/_select_b_ D ) + USE SIGNAL ;
    - u_regs/access_addr\[6\] ( u_regs/access_addr\[6\]$_DFF_PN0_ Q ) ( u_regs/_select_c_ A ) + USE SIGNAL ;
    - u_regs/access_addr\[7\] ( u_regs/access_addr\[7\]$_DFF_PN0_ Q ) ( u_regs/_select_c_ B ) + USE SIGNAL ;
    - u_regs/cfg_write ( u_regs/cfg_write$_DFF_PN0_ Q ) ( u_regs/_write_n_ A ) + USE SIGNAL ;
    - u_regs/decode ( u_regs/decode$_DFF_PN0_ Q ) ( u_regs/_select_a_ C ) + USE SIGNAL ;
    - u_regs/gen_revision\[0\].u_bit.high ( u_regs/gen_revision\[0\].u_bit.u_high L_HI ) ( u_regs/_read_0_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[0\].u_bit.low ( u_regs/gen_revision\[0\].u_bit.u_low L_LO ) + USE SIGNAL ;
    - u_regs/gen_revision\[10\].u_bit.high ( u_regs/gen_revision\[10\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[10\].u_bit.low ( u_regs/gen_revision\[10\].u_bit.u_low L_LO ) ( u_regs/_read_10_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[11\].u_bit.high ( u_regs/gen_revision\[11\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[11\].u_bit.low ( u_regs/gen_revision\[11\].u_bit.u_low L_LO ) ( u_regs/_read_11_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[12\].u_bit.high ( u_regs/gen_revision\[12\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[12\].u_bit.low ( u_regs/gen_revision\[12\].u_bit.u_low L_LO ) ( u_regs/_read_12_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[13\].u_bit.high ( u_regs/gen_revision\[13\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[13\].u_bit.low ( u_regs/gen_revision\[13\].u_bit.u_low L_LO ) ( u_regs/_read_13_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[14\].u_bit.high ( u_regs/gen_revision\[14\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[14\].u_bit.low ( u_regs/_read_14_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[15\].u_bit.high ( u_regs/gen_revision\[15\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[15\].u_bit.low ( u_regs/gen_revision\[15\].u_bit.u_low L_LO ) ( u_regs/_read_15_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[1\].u_bit.high ( u_regs/gen_revision\[1\].u_bit.u_high L_HI ) ( u_regs/_read_1_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[1\].u_bit.low ( u_regs/gen_revision\[1\].u_bit.u_low L_LO ) + USE SIGNAL ;
    - u_regs/gen_revision\[2\].u_bit.high ( u_regs/gen_revision\[2\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[2\].u_bit.low ( u_regs/gen_revision\[2\].u_bit.u_low L_LO ) + USE SIGNAL ;
    - u_regs/gen_revision\[3\].u_bit.high ( u_regs/gen_revision\[3\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[3\].u_bit.low ( u_regs/gen_revision\[3\].u_bit.u_low L_LO ) ( u_regs/_read_3_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[4\].u_bit.high ( u_regs/gen_revision\[4\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[4\].u_bit.low ( u_regs/gen_revision\[4\].u_bit.u_low L_LO ) ( u_regs/_read_4_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[5\].u_bit.low ( u_regs/gen_revision\[5\].u_bit.u_low L_LO ) ( u_regs/_read_5_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[6\].u_bit.high ( u_regs/gen_revision\[6\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[6\].u_bit.low ( u_regs/gen_revision\[6\].u_bit.u_low L_LO ) ( u_regs/_read_6_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[7\].u_bit.high ( u_regs/gen_revision\[7\].u_bit.u_high L_HI ) + USE SIGNAL ;
    - u_regs/gen_revision\[7\].u_bit.low ( u_regs/gen_revision\[7\].u_bit.u_low L_LO ) ( u_regs/_read_7_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[8\].u_bit.high ( u_regs/gen_revision\[8\].u_bit.u_high L_HI ) ( u_regs/_read_8_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[8\].u_bit.low ( u_regs/gen_revision\[8\].u_bit.u_low L_LO ) + USE SIGNAL ;
    - u_regs/gen_revision\[9\].u_bit.high ( u_regs/gen_revision\[9\].u_bit.u_high L_HI ) ( u_regs/_read_9_ A ) + USE SIGNAL ;
    - u_regs/gen_revision\[9\].u_bit.low ( u_regs/gen_revision\[9\].u_bit.u_low L_LO ) + USE SIGNAL ;
    - u_regs/stream_wait ( u_regs/stream_wait$_DFF_PN0_ Q ) ( u_regs/_select_c_ C ) + USE SIGNAL ;
END NETS
END DESIGN
