VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_capture_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60480 ) ;
ROW ROW_0 CoreSite 20160 7560 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 11340 FS DO 167 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 15120 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 18900 FS DO 167 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 22680 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 26460 FS DO 167 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 30240 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 34020 FS DO 167 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 37800 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 41580 FS DO 167 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 45360 N DO 167 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 49140 FS DO 167 BY 1 STEP 480 0 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 249 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal5 ;
COMPONENTS 25 ;
    - input_data0 sg13g2_buf_1 + PLACED ( 22080 18900 ) FS ;
    - input_data1 sg13g2_buf_1 + PLACED ( 20160 22680 ) N ;
    - input_data2 sg13g2_buf_1 + PLACED ( 20160 34020 ) FS ;
    - input_frame sg13g2_buf_1 + PLACED ( 20160 37800 ) N ;
    - lane0_capture_clock sg13g2_buf_4 + PLACED ( 23520 26460 ) FS ;
    - lane0_clock_mux sg13g2_mux2_2 + PLACED ( 22080 30240 ) N ;
    - lane0_fall_clock sg13g2_inv_2 + PLACED ( 33600 26460 ) FS ;
    - lane0_fall_data0 sg13g2_dfrbpq_1 + PLACED ( 28800 18900 ) FS ;
    - lane0_fall_data1 sg13g2_dfrbpq_1 + PLACED ( 28800 15120 ) N ;
    - lane0_fall_data2 sg13g2_dfrbpq_1 + PLACED ( 30240 34020 ) FS ;
    - lane0_fall_frame sg13g2_dfrbpq_1 + PLACED ( 27840 45360 ) N ;
    - lane0_rise_data0 sg13g2_dfrbpq_1 + PLACED ( 27360 22680 ) N ;
    - lane0_rise_data1 sg13g2_dfrbpq_1 + PLACED ( 27840 11340 ) FS ;
    - lane0_rise_data2 sg13g2_dfrbpq_1 + PLACED ( 27840 30240 ) N ;
    - lane0_rise_frame sg13g2_dfrbpq_1 + PLACED ( 21600 41580 ) FS ;
    - late_data1_a sg13g2_buf_1 + PLACED ( 20160 18900 ) FS ;
    - late_data1_b sg13g2_buf_1 + PLACED ( 20160 15120 ) N ;
    - late_data1_c sg13g2_buf_1 + PLACED ( 22080 15120 ) N ;
    - late_data1_d sg13g2_buf_1 + PLACED ( 20160 11340 ) FS ;
    - late_data1_e sg13g2_buf_1 + PLACED ( 22080 11340 ) FS ;
    - late_data1_f sg13g2_buf_1 + PLACED ( 24000 11340 ) FS ;
    - late_data1_g sg13g2_buf_1 + PLACED ( 23040 7560 ) N ;
    - late_data1_h sg13g2_buf_1 + PLACED ( 25920 11340 ) FS ;
    - u_tie_high sg13g2_tiehi + PLACED ( 27360 26460 ) FS ;
    - u_tie_low sg13g2_tielo + PLACED ( 20160 30240 ) N ;
END COMPONENTS
PINS 5 ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 29820 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 21420 ) N ;
    - lane0_data[1] + NET lane0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 25620 ) N ;
    - lane0_data[2] + NET lane0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 34020 ) N ;
    - lane0_frame + NET lane0_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 38220 ) N ;
END PINS
NETS 22 ;
    - capture_clock ( lane0_rise_frame CLK ) ( lane0_rise_data2 CLK ) ( lane0_rise_data1 CLK ) ( lane0_rise_data0 CLK ) ( lane0_fall_clock A ) ( lane0_capture_clock X ) + USE SIGNAL ;
    - clock_n ( lane0_fall_frame CLK ) ( lane0_fall_data2 CLK ) ( lane0_fall_data1 CLK ) ( lane0_fall_data0 CLK ) ( lane0_fall_clock Y ) + USE SIGNAL ;
    - clock_root ( lane0_clock_mux X ) ( lane0_capture_clock A ) + USE SIGNAL ;
    - data0_buffered ( lane0_rise_data0 D ) ( lane0_fall_data0 D ) ( input_data0 X ) + USE SIGNAL ;
    - data1_buffered ( late_data1_h X ) ( lane0_rise_data1 D ) ( lane0_fall_data1 D ) + USE SIGNAL ;
    - data1_late1 ( late_data1_a A ) ( input_data1 X ) + USE SIGNAL ;
    - data1_late2 ( late_data1_b A ) ( late_data1_a X ) + USE SIGNAL ;
    - data1_late3 ( late_data1_c A ) ( late_data1_b X ) + USE SIGNAL ;
    - data1_late4 ( late_data1_d A ) ( late_data1_c X ) + USE SIGNAL ;
    - data1_late5 ( late_data1_e A ) ( late_data1_d X ) + USE SIGNAL ;
    - data1_late6 ( late_data1_f A ) ( late_data1_e X ) + USE SIGNAL ;
    - data1_late7 ( late_data1_g A ) ( late_data1_f X ) + USE SIGNAL ;
    - data1_late8 ( late_data1_h A ) ( late_data1_g X ) + USE SIGNAL ;
    - data2_buffered ( lane0_rise_data2 D ) ( lane0_fall_data2 D ) ( input_data2 X ) + USE SIGNAL ;
    - frame_buffered ( lane0_rise_frame D ) ( lane0_fall_frame D ) ( input_frame X ) + USE SIGNAL ;
    - lane0_clk ( PIN lane0_clk ) ( lane0_clock_mux A0 ) + USE SIGNAL ;
    - lane0_data[0] ( PIN lane0_data[0] ) ( input_data0 A ) + USE SIGNAL ;
    - lane0_data[1] ( PIN lane0_data[1] ) ( input_data1 A ) + USE SIGNAL ;
    - lane0_data[2] ( PIN lane0_data[2] ) ( input_data2 A ) + USE SIGNAL ;
    - lane0_frame ( PIN lane0_frame ) ( input_frame A ) + USE SIGNAL ;
    - tie_high ( u_tie_high L_HI ) ( lane0_rise_frame RESET_B ) ( lane0_rise_data2 RESET_B ) ( lane0_rise_data1 RESET_B ) ( lane0_rise_data0 RESET_B ) ( lane0_fall_frame RESET_B ) ( lane0_fall_data2 RESET_B )
      ( lane0_fall_data1 RESET_B ) ( lane0_fall_data0 RESET_B ) + USE SIGNAL ;
    - tie_low ( u_tie_low L_LO ) ( lane0_clock_mux S ) ( lane0_clock_mux A1 ) + USE SIGNAL ;
END NETS
END DESIGN
