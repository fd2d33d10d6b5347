VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 834 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - spare_0_flop sg13g2_sdfrbpq_1 + FIXED ( 9600 3780 ) FS ;
    - spare_0_tie_hi sg13g2_tiehi + FIXED ( 26400 3780 ) FS ;
    - spare_0_tie_lo_a sg13g2_tielo + FIXED ( 28320 3780 ) FS ;
    - spare_0_inv_a sg13g2_inv_1 + FIXED ( 30240 3780 ) FS ;
    - spare_0_inv_b sg13g2_inv_2 + PLACED ( 31680 3780 ) FS ;
    - spare_0_nand2_a sg13g2_nand2_1 + FIXED ( 9600 7560 ) N ;
    - spare_0_nand2_b sg13g2_nand2_1 + FIXED ( 11520 7560 ) N ;
    - spare_0_nor2_a sg13g2_nor2_1 + FIXED ( 13440 7560 ) N ;
    - spare_0_nor2_b sg13g2_nor2_1 + FIXED ( 15360 7560 ) N ;
    - spare_0_a21oi sg13g2_a21oi_1 + FIXED ( 17280 7560 ) N ;
    - spare_0_o21ai sg13g2_o21ai_1 + FIXED ( 19680 7560 ) N ;
    - spare_0_mux2 sg13g2_mux2_1 + FIXED ( 22080 7560 ) N ;
    - spare_0_buf sg13g2_buf_2 + FIXED ( 26880 7560 ) N ;
    - spare_0_tie_lo_b sg13g2_tielo + FIXED ( 29280 7560 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_tie_hi_net ( spare_0_tie_hi L_HI ) ( spare_0_flop RESET_B ) ( spare_0_nand2_a A ) ( spare_0_nand2_b A ) ( spare_0_nand2_b B ) ( spare_0_a21oi A1 ) ( spare_0_a21oi A2 ) ( spare_0_a21oi B1 ) ;
    - spare_0_tie_lo_a_net ( spare_0_tie_lo_a L_LO ) ( spare_0_flop D ) ( spare_0_inv_a A ) ( spare_0_inv_b A ) ( spare_0_nor2_a A ) ( spare_0_nor2_a B ) ( spare_0_nor2_b A ) ( spare_0_nor2_b B ) ;
    - spare_0_tie_lo_b_net ( spare_0_tie_lo_b L_LO ) ( spare_0_o21ai A1 ) ( spare_0_o21ai A2 ) ( spare_0_o21ai B1 ) ( spare_0_mux2 A0 ) ( spare_0_mux2 A1 ) ( spare_0_mux2 S ) ( spare_0_buf A ) ;
END NETS
END DESIGN
