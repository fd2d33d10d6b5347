VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbl_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 83 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 83 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - chain0_flop0 sg13g2_sdfrbpq_1 ;
    - chain0_flop1 sg13g2_sdfrbpq_1 ;
    - chain0_flop2 sg13g2_sdfrbpq_1 ;
    - chain1_flop0 sg13g2_sdfrbpq_1 ;
    - chain1_flop1 sg13g2_sdfrbpq_1 ;
    - chain1_flop2 sg13g2_sdfrbpq_1 ;
    - chain2_flop0 sg13g2_sdfrbpq_1 ;
    - chain2_flop1 sg13g2_sdfrbpq_1 ;
    - chain2_flop2 sg13g2_sdfrbpq_1 ;
    - chain3_flop0 sg13g2_sdfrbpq_1 ;
    - chain3_flop1 sg13g2_sdfrbpq_1 ;
    - chain3_flop2 sg13g2_sdfrbpq_1 ;
    - tie_zero sg13g2_tielo ;
END COMPONENTS
PINS 284 ;
    - blk_tdata[0] + NET blk_tdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[10] + NET blk_tdata[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[11] + NET blk_tdata[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[12] + NET blk_tdata[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[13] + NET blk_tdata[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[14] + NET blk_tdata[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[15] + NET blk_tdata[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[16] + NET blk_tdata[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[17] + NET blk_tdata[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[18] + NET blk_tdata[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[19] + NET blk_tdata[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[1] + NET blk_tdata[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[20] + NET blk_tdata[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[21] + NET blk_tdata[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[22] + NET blk_tdata[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[23] + NET blk_tdata[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[24] + NET blk_tdata[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[25] + NET blk_tdata[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[26] + NET blk_tdata[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[27] + NET blk_tdata[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[28] + NET blk_tdata[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[29] + NET blk_tdata[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[2] + NET blk_tdata[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[30] + NET blk_tdata[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[31] + NET blk_tdata[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[3] + NET blk_tdata[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[4] + NET blk_tdata[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[5] + NET blk_tdata[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[6] + NET blk_tdata[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[7] + NET blk_tdata[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[8] + NET blk_tdata[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tdata[9] + NET blk_tdata[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tlast + NET blk_tlast + DIRECTION OUTPUT + USE SIGNAL ;
    - blk_tready + NET blk_tready + DIRECTION INPUT + USE SIGNAL ;
    - blk_tvalid + NET blk_tvalid + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_addr[2] + NET cfg_addr[2] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_addr[3] + NET cfg_addr[3] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_addr[4] + NET cfg_addr[4] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_addr[5] + NET cfg_addr[5] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[10] + NET cfg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[11] + NET cfg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[12] + NET cfg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[13] + NET cfg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[14] + NET cfg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[15] + NET cfg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[16] + NET cfg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[17] + NET cfg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[18] + NET cfg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[19] + NET cfg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[1] + NET cfg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[20] + NET cfg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[21] + NET cfg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[22] + NET cfg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[23] + NET cfg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[24] + NET cfg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[25] + NET cfg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[26] + NET cfg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[27] + NET cfg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[28] + NET cfg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[29] + NET cfg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[2] + NET cfg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[30] + NET cfg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[31] + NET cfg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[3] + NET cfg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[4] + NET cfg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[5] + NET cfg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[6] + NET cfg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[7] + NET cfg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[8] + NET cfg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_rdata[9] + NET cfg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[10] + NET cfg_wdata[10] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[11] + NET cfg_wdata[11] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[12] + NET cfg_wdata[12] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[13] + NET cfg_wdata[13] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[14] + NET cfg_wdata[14] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[15] + NET cfg_wdata[15] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[16] + NET cfg_wdata[16] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[17] + NET cfg_wdata[17] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[18] + NET cfg_wdata[18] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[19] + NET cfg_wdata[19] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[1] + NET cfg_wdata[1] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[20] + NET cfg_wdata[20] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[21] + NET cfg_wdata[21] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[22] + NET cfg_wdata[22] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[23] + NET cfg_wdata[23] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[24] + NET cfg_wdata[24] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[25] + NET cfg_wdata[25] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[26] + NET cfg_wdata[26] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[27] + NET cfg_wdata[27] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[28] + NET cfg_wdata[28] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[29] + NET cfg_wdata[29] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[2] + NET cfg_wdata[2] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[30] + NET cfg_wdata[30] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[31] + NET cfg_wdata[31] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[3] + NET cfg_wdata[3] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[4] + NET cfg_wdata[4] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[5] + NET cfg_wdata[5] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[6] + NET cfg_wdata[6] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[7] + NET cfg_wdata[7] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[8] + NET cfg_wdata[8] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_wdata[9] + NET cfg_wdata[9] + DIRECTION INPUT + USE SIGNAL ;
    - cfg_write + NET cfg_write + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[0] + NET ctl_tdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[10] + NET ctl_tdata[10] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[11] + NET ctl_tdata[11] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[12] + NET ctl_tdata[12] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[13] + NET ctl_tdata[13] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[14] + NET ctl_tdata[14] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[15] + NET ctl_tdata[15] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[16] + NET ctl_tdata[16] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[17] + NET ctl_tdata[17] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[18] + NET ctl_tdata[18] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[19] + NET ctl_tdata[19] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[1] + NET ctl_tdata[1] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[20] + NET ctl_tdata[20] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[21] + NET ctl_tdata[21] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[22] + NET ctl_tdata[22] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[23] + NET ctl_tdata[23] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[24] + NET ctl_tdata[24] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[25] + NET ctl_tdata[25] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[26] + NET ctl_tdata[26] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[27] + NET ctl_tdata[27] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[28] + NET ctl_tdata[28] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[29] + NET ctl_tdata[29] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[2] + NET ctl_tdata[2] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[30] + NET ctl_tdata[30] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[31] + NET ctl_tdata[31] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[32] + NET ctl_tdata[32] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[33] + NET ctl_tdata[33] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[34] + NET ctl_tdata[34] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[35] + NET ctl_tdata[35] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[36] + NET ctl_tdata[36] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[37] + NET ctl_tdata[37] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[38] + NET ctl_tdata[38] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[39] + NET ctl_tdata[39] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[3] + NET ctl_tdata[3] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[40] + NET ctl_tdata[40] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[41] + NET ctl_tdata[41] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[42] + NET ctl_tdata[42] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[43] + NET ctl_tdata[43] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[44] + NET ctl_tdata[44] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[45] + NET ctl_tdata[45] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[46] + NET ctl_tdata[46] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[47] + NET ctl_tdata[47] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[48] + NET ctl_tdata[48] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[49] + NET ctl_tdata[49] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[4] + NET ctl_tdata[4] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[50] + NET ctl_tdata[50] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[51] + NET ctl_tdata[51] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[52] + NET ctl_tdata[52] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[53] + NET ctl_tdata[53] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[54] + NET ctl_tdata[54] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[55] + NET ctl_tdata[55] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[56] + NET ctl_tdata[56] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[57] + NET ctl_tdata[57] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[58] + NET ctl_tdata[58] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[59] + NET ctl_tdata[59] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[5] + NET ctl_tdata[5] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[60] + NET ctl_tdata[60] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[61] + NET ctl_tdata[61] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[62] + NET ctl_tdata[62] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[63] + NET ctl_tdata[63] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[6] + NET ctl_tdata[6] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[7] + NET ctl_tdata[7] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[8] + NET ctl_tdata[8] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tdata[9] + NET ctl_tdata[9] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tlast + NET ctl_tlast + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tready + NET ctl_tready + DIRECTION OUTPUT + USE SIGNAL ;
    - ctl_tuser[0] + NET ctl_tuser[0] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tuser[1] + NET ctl_tuser[1] + DIRECTION INPUT + USE SIGNAL ;
    - ctl_tvalid + NET ctl_tvalid + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - smp_tdata[0] + NET smp_tdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[10] + NET smp_tdata[10] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[11] + NET smp_tdata[11] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[12] + NET smp_tdata[12] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[13] + NET smp_tdata[13] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[14] + NET smp_tdata[14] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[15] + NET smp_tdata[15] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[16] + NET smp_tdata[16] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[17] + NET smp_tdata[17] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[18] + NET smp_tdata[18] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[19] + NET smp_tdata[19] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[1] + NET smp_tdata[1] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[20] + NET smp_tdata[20] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[21] + NET smp_tdata[21] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[22] + NET smp_tdata[22] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[23] + NET smp_tdata[23] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[2] + NET smp_tdata[2] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[3] + NET smp_tdata[3] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[4] + NET smp_tdata[4] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[5] + NET smp_tdata[5] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[6] + NET smp_tdata[6] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[7] + NET smp_tdata[7] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[8] + NET smp_tdata[8] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tdata[9] + NET smp_tdata[9] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tready + NET smp_tready + DIRECTION OUTPUT + USE SIGNAL ;
    - smp_tuser[0] + NET smp_tuser[0] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tuser[1] + NET smp_tuser[1] + DIRECTION INPUT + USE SIGNAL ;
    - smp_tvalid + NET smp_tvalid + DIRECTION INPUT + USE SIGNAL ;
    - spc_tdata[0] + NET spc_tdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[10] + NET spc_tdata[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[11] + NET spc_tdata[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[12] + NET spc_tdata[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[13] + NET spc_tdata[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[14] + NET spc_tdata[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[15] + NET spc_tdata[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[16] + NET spc_tdata[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[17] + NET spc_tdata[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[18] + NET spc_tdata[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[19] + NET spc_tdata[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[1] + NET spc_tdata[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[20] + NET spc_tdata[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[21] + NET spc_tdata[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[22] + NET spc_tdata[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[23] + NET spc_tdata[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[24] + NET spc_tdata[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[25] + NET spc_tdata[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[26] + NET spc_tdata[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[27] + NET spc_tdata[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[28] + NET spc_tdata[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[29] + NET spc_tdata[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[2] + NET spc_tdata[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[30] + NET spc_tdata[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[31] + NET spc_tdata[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[32] + NET spc_tdata[32] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[33] + NET spc_tdata[33] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[34] + NET spc_tdata[34] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[35] + NET spc_tdata[35] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[36] + NET spc_tdata[36] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[37] + NET spc_tdata[37] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[38] + NET spc_tdata[38] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[39] + NET spc_tdata[39] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[3] + NET spc_tdata[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[40] + NET spc_tdata[40] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[41] + NET spc_tdata[41] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[42] + NET spc_tdata[42] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[43] + NET spc_tdata[43] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[44] + NET spc_tdata[44] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[45] + NET spc_tdata[45] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[46] + NET spc_tdata[46] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[47] + NET spc_tdata[47] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[48] + NET spc_tdata[48] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[49] + NET spc_tdata[49] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[4] + NET spc_tdata[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[50] + NET spc_tdata[50] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[51] + NET spc_tdata[51] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[52] + NET spc_tdata[52] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[53] + NET spc_tdata[53] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[54] + NET spc_tdata[54] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[55] + NET spc_tdata[55] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[56] + NET spc_tdata[56] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[57] + NET spc_tdata[57] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[58] + NET spc_tdata[58] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[59] + NET spc_tdata[59] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[5] + NET spc_tdata[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[60] + NET spc_tdata[60] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[61] + NET spc_tdata[61] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[62] + NET spc_tdata[62] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[63] + NET spc_tdata[63] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[6] + NET spc_tdata[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[7] + NET spc_tdata[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[8] + NET spc_tdata[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tdata[9] + NET spc_tdata[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tlast + NET spc_tlast + DIRECTION OUTPUT + USE SIGNAL ;
    - spc_tready + NET spc_tready + DIRECTION INPUT + USE SIGNAL ;
    - spc_tvalid + NET spc_tvalid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 293 ;
    - blk_tdata[0] ( PIN blk_tdata[0] ) + USE SIGNAL ;
    - blk_tdata[10] ( PIN blk_tdata[10] ) + USE SIGNAL ;
    - blk_tdata[11] ( PIN blk_tdata[11] ) + USE SIGNAL ;
    - blk_tdata[12] ( PIN blk_tdata[12] ) + USE SIGNAL ;
    - blk_tdata[13] ( PIN blk_tdata[13] ) + USE SIGNAL ;
    - blk_tdata[14] ( PIN blk_tdata[14] ) + USE SIGNAL ;
    - blk_tdata[15] ( PIN blk_tdata[15] ) + USE SIGNAL ;
    - blk_tdata[16] ( PIN blk_tdata[16] ) + USE SIGNAL ;
    - blk_tdata[17] ( PIN blk_tdata[17] ) + USE SIGNAL ;
    - blk_tdata[18] ( PIN blk_tdata[18] ) + USE SIGNAL ;
    - blk_tdata[19] ( PIN blk_tdata[19] ) + USE SIGNAL ;
    - blk_tdata[1] ( PIN blk_tdata[1] ) + USE SIGNAL ;
    - blk_tdata[20] ( PIN blk_tdata[20] ) + USE SIGNAL ;
    - blk_tdata[21] ( PIN blk_tdata[21] ) + USE SIGNAL ;
    - blk_tdata[22] ( PIN blk_tdata[22] ) + USE SIGNAL ;
    - blk_tdata[23] ( PIN blk_tdata[23] ) + USE SIGNAL ;
    - blk_tdata[24] ( PIN blk_tdata[24] ) + USE SIGNAL ;
    - blk_tdata[25] ( PIN blk_tdata[25] ) + USE SIGNAL ;
    - blk_tdata[26] ( PIN blk_tdata[26] ) + USE SIGNAL ;
    - blk_tdata[27] ( PIN blk_tdata[27] ) + USE SIGNAL ;
    - blk_tdata[28] ( PIN blk_tdata[28] ) + USE SIGNAL ;
    - blk_tdata[29] ( PIN blk_tdata[29] ) + USE SIGNAL ;
    - blk_tdata[2] ( PIN blk_tdata[2] ) + USE SIGNAL ;
    - blk_tdata[30] ( PIN blk_tdata[30] ) + USE SIGNAL ;
    - blk_tdata[31] ( PIN blk_tdata[31] ) + USE SIGNAL ;
    - blk_tdata[3] ( PIN blk_tdata[3] ) + USE SIGNAL ;
    - blk_tdata[4] ( PIN blk_tdata[4] ) + USE SIGNAL ;
    - blk_tdata[5] ( PIN blk_tdata[5] ) + USE SIGNAL ;
    - blk_tdata[6] ( PIN blk_tdata[6] ) + USE SIGNAL ;
    - blk_tdata[7] ( PIN blk_tdata[7] ) + USE SIGNAL ;
    - blk_tdata[8] ( PIN blk_tdata[8] ) + USE SIGNAL ;
    - blk_tdata[9] ( PIN blk_tdata[9] ) + USE SIGNAL ;
    - blk_tlast ( PIN blk_tlast ) + USE SIGNAL ;
    - blk_tready ( PIN blk_tready ) + USE SIGNAL ;
    - blk_tvalid ( PIN blk_tvalid ) + USE SIGNAL ;
    - cfg_ack ( PIN cfg_ack ) + USE SIGNAL ;
    - cfg_addr[0] ( PIN cfg_addr[0] ) + USE SIGNAL ;
    - cfg_addr[1] ( PIN cfg_addr[1] ) + USE SIGNAL ;
    - cfg_addr[2] ( PIN cfg_addr[2] ) + USE SIGNAL ;
    - cfg_addr[3] ( PIN cfg_addr[3] ) + USE SIGNAL ;
    - cfg_addr[4] ( PIN cfg_addr[4] ) + USE SIGNAL ;
    - cfg_addr[5] ( PIN cfg_addr[5] ) + USE SIGNAL ;
    - cfg_rdata[0] ( PIN cfg_rdata[0] ) + USE SIGNAL ;
    - cfg_rdata[10] ( PIN cfg_rdata[10] ) + USE SIGNAL ;
    - cfg_rdata[11] ( PIN cfg_rdata[11] ) + USE SIGNAL ;
    - cfg_rdata[12] ( PIN cfg_rdata[12] ) + USE SIGNAL ;
    - cfg_rdata[13] ( PIN cfg_rdata[13] ) + USE SIGNAL ;
    - cfg_rdata[14] ( PIN cfg_rdata[14] ) + USE SIGNAL ;
    - cfg_rdata[15] ( PIN cfg_rdata[15] ) + USE SIGNAL ;
    - cfg_rdata[16] ( PIN cfg_rdata[16] ) + USE SIGNAL ;
    - cfg_rdata[17] ( PIN cfg_rdata[17] ) + USE SIGNAL ;
    - cfg_rdata[18] ( PIN cfg_rdata[18] ) + USE SIGNAL ;
    - cfg_rdata[19] ( PIN cfg_rdata[19] ) + USE SIGNAL ;
    - cfg_rdata[1] ( PIN cfg_rdata[1] ) + USE SIGNAL ;
    - cfg_rdata[20] ( PIN cfg_rdata[20] ) + USE SIGNAL ;
    - cfg_rdata[21] ( PIN cfg_rdata[21] ) + USE SIGNAL ;
    - cfg_rdata[22] ( PIN cfg_rdata[22] ) + USE SIGNAL ;
    - cfg_rdata[23] ( PIN cfg_rdata[23] ) + USE SIGNAL ;
    - cfg_rdata[24] ( PIN cfg_rdata[24] ) + USE SIGNAL ;
    - cfg_rdata[25] ( PIN cfg_rdata[25] ) + USE SIGNAL ;
    - cfg_rdata[26] ( PIN cfg_rdata[26] ) + USE SIGNAL ;
    - cfg_rdata[27] ( PIN cfg_rdata[27] ) + USE SIGNAL ;
    - cfg_rdata[28] ( PIN cfg_rdata[28] ) + USE SIGNAL ;
    - cfg_rdata[29] ( PIN cfg_rdata[29] ) + USE SIGNAL ;
    - cfg_rdata[2] ( PIN cfg_rdata[2] ) + USE SIGNAL ;
    - cfg_rdata[30] ( PIN cfg_rdata[30] ) + USE SIGNAL ;
    - cfg_rdata[31] ( PIN cfg_rdata[31] ) + USE SIGNAL ;
    - cfg_rdata[3] ( PIN cfg_rdata[3] ) + USE SIGNAL ;
    - cfg_rdata[4] ( PIN cfg_rdata[4] ) + USE SIGNAL ;
    - cfg_rdata[5] ( PIN cfg_rdata[5] ) + USE SIGNAL ;
    - cfg_rdata[6] ( PIN cfg_rdata[6] ) + USE SIGNAL ;
    - cfg_rdata[7] ( PIN cfg_rdata[7] ) + USE SIGNAL ;
    - cfg_rdata[8] ( PIN cfg_rdata[8] ) + USE SIGNAL ;
    - cfg_rdata[9] ( PIN cfg_rdata[9] ) + USE SIGNAL ;
    - cfg_req ( PIN cfg_req ) + USE SIGNAL ;
    - cfg_wdata[0] ( PIN cfg_wdata[0] ) + USE SIGNAL ;
    - cfg_wdata[10] ( PIN cfg_wdata[10] ) + USE SIGNAL ;
    - cfg_wdata[11] ( PIN cfg_wdata[11] ) + USE SIGNAL ;
    - cfg_wdata[12] ( PIN cfg_wdata[12] ) + USE SIGNAL ;
    - cfg_wdata[13] ( PIN cfg_wdata[13] ) + USE SIGNAL ;
    - cfg_wdata[14] ( PIN cfg_wdata[14] ) + USE SIGNAL ;
    - cfg_wdata[15] ( PIN cfg_wdata[15] ) + USE SIGNAL ;
    - cfg_wdata[16] ( PIN cfg_wdata[16] ) + USE SIGNAL ;
    - cfg_wdata[17] ( PIN cfg_wdata[17] ) + USE SIGNAL ;
    - cfg_wdata[18] ( PIN cfg_wdata[18] ) + USE SIGNAL ;
    - cfg_wdata[19] ( PIN cfg_wdata[19] ) + USE SIGNAL ;
    - cfg_wdata[1] ( PIN cfg_wdata[1] ) + USE SIGNAL ;
    - cfg_wdata[20] ( PIN cfg_wdata[20] ) + USE SIGNAL ;
    - cfg_wdata[21] ( PIN cfg_wdata[21] ) + USE SIGNAL ;
    - cfg_wdata[22] ( PIN cfg_wdata[22] ) + USE SIGNAL ;
    - cfg_wdata[23] ( PIN cfg_wdata[23] ) + USE SIGNAL ;
    - cfg_wdata[24] ( PIN cfg_wdata[24] ) + USE SIGNAL ;
    - cfg_wdata[25] ( PIN cfg_wdata[25] ) + USE SIGNAL ;
    - cfg_wdata[26] ( PIN cfg_wdata[26] ) + USE SIGNAL ;
    - cfg_wdata[27] ( PIN cfg_wdata[27] ) + USE SIGNAL ;
    - cfg_wdata[28] ( PIN cfg_wdata[28] ) + USE SIGNAL ;
    - cfg_wdata[29] ( PIN cfg_wdata[29] ) + USE SIGNAL ;
    - cfg_wdata[2] ( PIN cfg_wdata[2] ) + USE SIGNAL ;
    - cfg_wdata[30] ( PIN cfg_wdata[30] ) + USE SIGNAL ;
    - cfg_wdata[31] ( PIN cfg_wdata[31] ) + USE SIGNAL ;
    - cfg_wdata[3] ( PIN cfg_wdata[3] ) + USE SIGNAL ;
    - cfg_wdata[4] ( PIN cfg_wdata[4] ) + USE SIGNAL ;
    - cfg_wdata[5] ( PIN cfg_wdata[5] ) + USE SIGNAL ;
    - cfg_wdata[6] ( PIN cfg_wdata[6] ) + USE SIGNAL ;
    - cfg_wdata[7] ( PIN cfg_wdata[7] ) + USE SIGNAL ;
    - cfg_wdata[8] ( PIN cfg_wdata[8] ) + USE SIGNAL ;
    - cfg_wdata[9] ( PIN cfg_wdata[9] ) + USE SIGNAL ;
    - cfg_write ( PIN cfg_write ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( chain3_flop2 CLK ) ( chain3_flop1 CLK ) ( chain3_flop0 CLK ) ( chain2_flop2 CLK ) ( chain2_flop1 CLK ) ( chain2_flop0 CLK )
      ( chain1_flop2 CLK ) ( chain1_flop1 CLK ) ( chain1_flop0 CLK ) ( chain0_flop2 CLK ) ( chain0_flop1 CLK ) ( chain0_flop0 CLK ) + USE SIGNAL ;
    - ctl_tdata[0] ( PIN ctl_tdata[0] ) + USE SIGNAL ;
    - ctl_tdata[10] ( PIN ctl_tdata[10] ) + USE SIGNAL ;
    - ctl_tdata[11] ( PIN ctl_tdata[11] ) + USE SIGNAL ;
    - ctl_tdata[12] ( PIN ctl_tdata[12] ) + USE SIGNAL ;
    - ctl_tdata[13] ( PIN ctl_tdata[13] ) + USE SIGNAL ;
    - ctl_tdata[14] ( PIN ctl_tdata[14] ) + USE SIGNAL ;
    - ctl_tdata[15] ( PIN ctl_tdata[15] ) + USE SIGNAL ;
    - ctl_tdata[16] ( PIN ctl_tdata[16] ) + USE SIGNAL ;
    - ctl_tdata[17] ( PIN ctl_tdata[17] ) + USE SIGNAL ;
    - ctl_tdata[18] ( PIN ctl_tdata[18] ) + USE SIGNAL ;
    - ctl_tdata[19] ( PIN ctl_tdata[19] ) + USE SIGNAL ;
    - ctl_tdata[1] ( PIN ctl_tdata[1] ) + USE SIGNAL ;
    - ctl_tdata[20] ( PIN ctl_tdata[20] ) + USE SIGNAL ;
    - ctl_tdata[21] ( PIN ctl_tdata[21] ) + USE SIGNAL ;
    - ctl_tdata[22] ( PIN ctl_tdata[22] ) + USE SIGNAL ;
    - ctl_tdata[23] ( PIN ctl_tdata[23] ) + USE SIGNAL ;
    - ctl_tdata[24] ( PIN ctl_tdata[24] ) + USE SIGNAL ;
    - ctl_tdata[25] ( PIN ctl_tdata[25] ) + USE SIGNAL ;
    - ctl_tdata[26] ( PIN ctl_tdata[26] ) + USE SIGNAL ;
    - ctl_tdata[27] ( PIN ctl_tdata[27] ) + USE SIGNAL ;
    - ctl_tdata[28] ( PIN ctl_tdata[28] ) + USE SIGNAL ;
    - ctl_tdata[29] ( PIN ctl_tdata[29] ) + USE SIGNAL ;
    - ctl_tdata[2] ( PIN ctl_tdata[2] ) + USE SIGNAL ;
    - ctl_tdata[30] ( PIN ctl_tdata[30] ) + USE SIGNAL ;
    - ctl_tdata[31] ( PIN ctl_tdata[31] ) + USE SIGNAL ;
    - ctl_tdata[32] ( PIN ctl_tdata[32] ) + USE SIGNAL ;
    - ctl_tdata[33] ( PIN ctl_tdata[33] ) + USE SIGNAL ;
    - ctl_tdata[34] ( PIN ctl_tdata[34] ) + USE SIGNAL ;
    - ctl_tdata[35] ( PIN ctl_tdata[35] ) + USE SIGNAL ;
    - ctl_tdata[36] ( PIN ctl_tdata[36] ) + USE SIGNAL ;
    - ctl_tdata[37] ( PIN ctl_tdata[37] ) + USE SIGNAL ;
    - ctl_tdata[38] ( PIN ctl_tdata[38] ) + USE SIGNAL ;
    - ctl_tdata[39] ( PIN ctl_tdata[39] ) + USE SIGNAL ;
    - ctl_tdata[3] ( PIN ctl_tdata[3] ) + USE SIGNAL ;
    - ctl_tdata[40] ( PIN ctl_tdata[40] ) + USE SIGNAL ;
    - ctl_tdata[41] ( PIN ctl_tdata[41] ) + USE SIGNAL ;
    - ctl_tdata[42] ( PIN ctl_tdata[42] ) + USE SIGNAL ;
    - ctl_tdata[43] ( PIN ctl_tdata[43] ) + USE SIGNAL ;
    - ctl_tdata[44] ( PIN ctl_tdata[44] ) + USE SIGNAL ;
    - ctl_tdata[45] ( PIN ctl_tdata[45] ) + USE SIGNAL ;
    - ctl_tdata[46] ( PIN ctl_tdata[46] ) + USE SIGNAL ;
    - ctl_tdata[47] ( PIN ctl_tdata[47] ) + USE SIGNAL ;
    - ctl_tdata[48] ( PIN ctl_tdata[48] ) + USE SIGNAL ;
    - ctl_tdata[49] ( PIN ctl_tdata[49] ) + USE SIGNAL ;
    - ctl_tdata[4] ( PIN ctl_tdata[4] ) + USE SIGNAL ;
    - ctl_tdata[50] ( PIN ctl_tdata[50] ) + USE SIGNAL ;
    - ctl_tdata[51] ( PIN ctl_tdata[51] ) + USE SIGNAL ;
    - ctl_tdata[52] ( PIN ctl_tdata[52] ) + USE SIGNAL ;
    - ctl_tdata[53] ( PIN ctl_tdata[53] ) + USE SIGNAL ;
    - ctl_tdata[54] ( PIN ctl_tdata[54] ) + USE SIGNAL ;
    - ctl_tdata[55] ( PIN ctl_tdata[55] ) + USE SIGNAL ;
    - ctl_tdata[56] ( PIN ctl_tdata[56] ) + USE SIGNAL ;
    - ctl_tdata[57] ( PIN ctl_tdata[57] ) + USE SIGNAL ;
    - ctl_tdata[58] ( PIN ctl_tdata[58] ) + USE SIGNAL ;
    - ctl_tdata[59] ( PIN ctl_tdata[59] ) + USE SIGNAL ;
    - ctl_tdata[5] ( PIN ctl_tdata[5] ) + USE SIGNAL ;
    - ctl_tdata[60] ( PIN ctl_tdata[60] ) + USE SIGNAL ;
    - ctl_tdata[61] ( PIN ctl_tdata[61] ) + USE SIGNAL ;
    - ctl_tdata[62] ( PIN ctl_tdata[62] ) + USE SIGNAL ;
    - ctl_tdata[63] ( PIN ctl_tdata[63] ) + USE SIGNAL ;
    - ctl_tdata[6] ( PIN ctl_tdata[6] ) + USE SIGNAL ;
    - ctl_tdata[7] ( PIN ctl_tdata[7] ) + USE SIGNAL ;
    - ctl_tdata[8] ( PIN ctl_tdata[8] ) + USE SIGNAL ;
    - ctl_tdata[9] ( PIN ctl_tdata[9] ) + USE SIGNAL ;
    - ctl_tlast ( PIN ctl_tlast ) + USE SIGNAL ;
    - ctl_tready ( PIN ctl_tready ) + USE SIGNAL ;
    - ctl_tuser[0] ( PIN ctl_tuser[0] ) + USE SIGNAL ;
    - ctl_tuser[1] ( PIN ctl_tuser[1] ) + USE SIGNAL ;
    - ctl_tvalid ( PIN ctl_tvalid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( chain3_flop2 RESET_B ) ( chain3_flop1 RESET_B ) ( chain3_flop0 RESET_B ) ( chain2_flop2 RESET_B ) ( chain2_flop1 RESET_B ) ( chain2_flop0 RESET_B )
      ( chain1_flop2 RESET_B ) ( chain1_flop1 RESET_B ) ( chain1_flop0 RESET_B ) ( chain0_flop2 RESET_B ) ( chain0_flop1 RESET_B ) ( chain0_flop0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain3_flop2 SCE ) ( chain3_flop1 SCE ) ( chain3_flop0 SCE ) ( chain2_flop2 SCE ) ( chain2_flop0 SCE ) ( chain1_flop2 SCE )
      ( chain1_flop1 SCE ) ( chain1_flop0 SCE ) ( chain0_flop2 SCE ) ( chain0_flop1 SCE ) ( chain0_flop0 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SCD ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop2 Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop2 Q ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop2 Q ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop2 Q ) + USE SIGNAL ;
    - smp_tdata[0] ( PIN smp_tdata[0] ) + USE SIGNAL ;
    - smp_tdata[10] ( PIN smp_tdata[10] ) + USE SIGNAL ;
    - smp_tdata[11] ( PIN smp_tdata[11] ) + USE SIGNAL ;
    - smp_tdata[12] ( PIN smp_tdata[12] ) + USE SIGNAL ;
    - smp_tdata[13] ( PIN smp_tdata[13] ) + USE SIGNAL ;
    - smp_tdata[14] ( PIN smp_tdata[14] ) + USE SIGNAL ;
    - smp_tdata[15] ( PIN smp_tdata[15] ) + USE SIGNAL ;
    - smp_tdata[16] ( PIN smp_tdata[16] ) + USE SIGNAL ;
    - smp_tdata[17] ( PIN smp_tdata[17] ) + USE SIGNAL ;
    - smp_tdata[18] ( PIN smp_tdata[18] ) + USE SIGNAL ;
    - smp_tdata[19] ( PIN smp_tdata[19] ) + USE SIGNAL ;
    - smp_tdata[1] ( PIN smp_tdata[1] ) + USE SIGNAL ;
    - smp_tdata[20] ( PIN smp_tdata[20] ) + USE SIGNAL ;
    - smp_tdata[21] ( PIN smp_tdata[21] ) + USE SIGNAL ;
    - smp_tdata[22] ( PIN smp_tdata[22] ) + USE SIGNAL ;
    - smp_tdata[23] ( PIN smp_tdata[23] ) + USE SIGNAL ;
    - smp_tdata[2] ( PIN smp_tdata[2] ) + USE SIGNAL ;
    - smp_tdata[3] ( PIN smp_tdata[3] ) + USE SIGNAL ;
    - smp_tdata[4] ( PIN smp_tdata[4] ) + USE SIGNAL ;
    - smp_tdata[5] ( PIN smp_tdata[5] ) + USE SIGNAL ;
    - smp_tdata[6] ( PIN smp_tdata[6] ) + USE SIGNAL ;
    - smp_tdata[7] ( PIN smp_tdata[7] ) + USE SIGNAL ;
    - smp_tdata[8] ( PIN smp_tdata[8] ) + USE SIGNAL ;
    - smp_tdata[9] ( PIN smp_tdata[9] ) + USE SIGNAL ;
    - smp_tready ( PIN smp_tready ) + USE SIGNAL ;
    - smp_tuser[0] ( PIN smp_tuser[0] ) + USE SIGNAL ;
    - smp_tuser[1] ( PIN smp_tuser[1] ) + USE SIGNAL ;
    - smp_tvalid ( PIN smp_tvalid ) + USE SIGNAL ;
    - spc_tdata[0] ( PIN spc_tdata[0] ) + USE SIGNAL ;
    - spc_tdata[10] ( PIN spc_tdata[10] ) + USE SIGNAL ;
    - spc_tdata[11] ( PIN spc_tdata[11] ) + USE SIGNAL ;
    - spc_tdata[12] ( PIN spc_tdata[12] ) + USE SIGNAL ;
    - spc_tdata[13] ( PIN spc_tdata[13] ) + USE SIGNAL ;
    - spc_tdata[14] ( PIN spc_tdata[14] ) + USE SIGNAL ;
    - spc_tdata[15] ( PIN spc_tdata[15] ) + USE SIGNAL ;
    - spc_tdata[16] ( PIN spc_tdata[16] ) + USE SIGNAL ;
    - spc_tdata[17] ( PIN spc_tdata[17] ) + USE SIGNAL ;
    - spc_tdata[18] ( PIN spc_tdata[18] ) + USE SIGNAL ;
    - spc_tdata[19] ( PIN spc_tdata[19] ) + USE SIGNAL ;
    - spc_tdata[1] ( PIN spc_tdata[1] ) + USE SIGNAL ;
    - spc_tdata[20] ( PIN spc_tdata[20] ) + USE SIGNAL ;
    - spc_tdata[21] ( PIN spc_tdata[21] ) + USE SIGNAL ;
    - spc_tdata[22] ( PIN spc_tdata[22] ) + USE SIGNAL ;
    - spc_tdata[23] ( PIN spc_tdata[23] ) + USE SIGNAL ;
    - spc_tdata[24] ( PIN spc_tdata[24] ) + USE SIGNAL ;
    - spc_tdata[25] ( PIN spc_tdata[25] ) + USE SIGNAL ;
    - spc_tdata[26] ( PIN spc_tdata[26] ) + USE SIGNAL ;
    - spc_tdata[27] ( PIN spc_tdata[27] ) + USE SIGNAL ;
    - spc_tdata[28] ( PIN spc_tdata[28] ) + USE SIGNAL ;
    - spc_tdata[29] ( PIN spc_tdata[29] ) + USE SIGNAL ;
    - spc_tdata[2] ( PIN spc_tdata[2] ) + USE SIGNAL ;
    - spc_tdata[30] ( PIN spc_tdata[30] ) + USE SIGNAL ;
    - spc_tdata[31] ( PIN spc_tdata[31] ) + USE SIGNAL ;
    - spc_tdata[32] ( PIN spc_tdata[32] ) + USE SIGNAL ;
    - spc_tdata[33] ( PIN spc_tdata[33] ) + USE SIGNAL ;
    - spc_tdata[34] ( PIN spc_tdata[34] ) + USE SIGNAL ;
    - spc_tdata[35] ( PIN spc_tdata[35] ) + USE SIGNAL ;
    - spc_tdata[36] ( PIN spc_tdata[36] ) + USE SIGNAL ;
    - spc_tdata[37] ( PIN spc_tdata[37] ) + USE SIGNAL ;
    - spc_tdata[38] ( PIN spc_tdata[38] ) + USE SIGNAL ;
    - spc_tdata[39] ( PIN spc_tdata[39] ) + USE SIGNAL ;
    - spc_tdata[3] ( PIN spc_tdata[3] ) + USE SIGNAL ;
    - spc_tdata[40] ( PIN spc_tdata[40] ) + USE SIGNAL ;
    - spc_tdata[41] ( PIN spc_tdata[41] ) + USE SIGNAL ;
    - spc_tdata[42] ( PIN spc_tdata[42] ) + USE SIGNAL ;
    - spc_tdata[43] ( PIN spc_tdata[43] ) + USE SIGNAL ;
    - spc_tdata[44] ( PIN spc_tdata[44] ) + USE SIGNAL ;
    - spc_tdata[45] ( PIN spc_tdata[45] ) + USE SIGNAL ;
    - spc_tdata[46] ( PIN spc_tdata[46] ) + USE SIGNAL ;
    - spc_tdata[47] ( PIN spc_tdata[47] ) + USE SIGNAL ;
    - spc_tdata[48] ( PIN spc_tdata[48] ) + USE SIGNAL ;
    - spc_tdata[49] ( PIN spc_tdata[49] ) + USE SIGNAL ;
    - spc_tdata[4] ( PIN spc_tdata[4] ) + USE SIGNAL ;
    - spc_tdata[50] ( PIN spc_tdata[50] ) + USE SIGNAL ;
    - spc_tdata[51] ( PIN spc_tdata[51] ) + USE SIGNAL ;
    - spc_tdata[52] ( PIN spc_tdata[52] ) + USE SIGNAL ;
    - spc_tdata[53] ( PIN spc_tdata[53] ) + USE SIGNAL ;
    - spc_tdata[54] ( PIN spc_tdata[54] ) + USE SIGNAL ;
    - spc_tdata[55] ( PIN spc_tdata[55] ) + USE SIGNAL ;
    - spc_tdata[56] ( PIN spc_tdata[56] ) + USE SIGNAL ;
    - spc_tdata[57] ( PIN spc_tdata[57] ) + USE SIGNAL ;
    - spc_tdata[58] ( PIN spc_tdata[58] ) + USE SIGNAL ;
    - spc_tdata[59] ( PIN spc_tdata[59] ) + USE SIGNAL ;
    - spc_tdata[5] ( PIN spc_tdata[5] ) + USE SIGNAL ;
    - spc_tdata[60] ( PIN spc_tdata[60] ) + USE SIGNAL ;
    - spc_tdata[61] ( PIN spc_tdata[61] ) + USE SIGNAL ;
    - spc_tdata[62] ( PIN spc_tdata[62] ) + USE SIGNAL ;
    - spc_tdata[63] ( PIN spc_tdata[63] ) + USE SIGNAL ;
    - spc_tdata[6] ( PIN spc_tdata[6] ) + USE SIGNAL ;
    - spc_tdata[7] ( PIN spc_tdata[7] ) + USE SIGNAL ;
    - spc_tdata[8] ( PIN spc_tdata[8] ) + USE SIGNAL ;
    - spc_tdata[9] ( PIN spc_tdata[9] ) + USE SIGNAL ;
    - spc_tlast ( PIN spc_tlast ) + USE SIGNAL ;
    - spc_tready ( PIN spc_tready ) + USE SIGNAL ;
    - spc_tvalid ( PIN spc_tvalid ) + USE SIGNAL ;
    - stage1[0] ( chain0_flop1 SCD ) ( chain0_flop0 Q ) + USE SIGNAL ;
    - stage1[1] ( chain1_flop1 D ) ( chain1_flop0 Q ) + USE SIGNAL ;
    - stage1[2] ( chain2_flop1 SCD ) ( chain2_flop0 Q ) + USE SIGNAL ;
    - stage1[3] ( chain3_flop1 SCD ) ( chain3_flop0 Q ) + USE SIGNAL ;
    - stage2[0] ( chain0_flop2 SCD ) ( chain0_flop1 Q ) + USE SIGNAL ;
    - stage2[1] ( chain1_flop2 SCD ) ( chain1_flop1 Q ) + USE SIGNAL ;
    - stage2[2] ( chain2_flop2 SCD ) ( chain2_flop1 Q ) + USE SIGNAL ;
    - stage2[3] ( chain3_flop2 SCD ) ( chain3_flop1 Q ) + USE SIGNAL ;
    - zero ( tie_zero L_LO ) ( chain3_flop2 D ) ( chain3_flop1 D ) ( chain3_flop0 D ) ( chain2_flop2 D ) ( chain2_flop1 SCE ) ( chain2_flop1 D )
      ( chain2_flop0 D ) ( chain1_flop2 D ) ( chain1_flop1 SCD ) ( chain1_flop0 D ) ( chain0_flop2 D ) ( chain0_flop1 D ) ( chain0_flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
