VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbl_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1180980 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_sample_mem/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - u_spectrum_mem/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 400000 ) FS ;
    - u_channel_mem/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 900000 300000 ) W ;
    - smp_tvalid_q sg13g2_dfrbpq_1 + PLACED ( 800640 11340 ) N ;
    - ctl_tvalid_q sg13g2_dfrbpq_1 + PLACED ( 800160 11340 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 600000 ) N ;
    - smp_tvalid + NET smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -200 ) ( 100 0 )
        + PLACED ( 500000 1200000 ) N ;
    - ctl_tready + NET ctl_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1000320 700000 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( ctl_tvalid_q CLK ) + USE SIGNAL ;
    - smp_tvalid ( PIN smp_tvalid ) ( ctl_tvalid_q D ) + USE SIGNAL ;
    - ctl_tready ( PIN ctl_tready ) ( ctl_tvalid_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
