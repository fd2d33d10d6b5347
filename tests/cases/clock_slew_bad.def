VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2640000 60480 ) ;
ROW ROW_0 CoreSite 20160 7560 N DO 5417 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 11340 FS DO 5417 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 15120 N DO 5417 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 18900 FS DO 5417 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 22680 N DO 5417 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 26460 FS DO 5417 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 30240 N DO 5417 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 34020 FS DO 5417 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 37800 N DO 5417 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 41580 FS DO 5417 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 45360 N DO 5417 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 49140 FS DO 5417 BY 1 STEP 480 0 ;
TRACKS X 480 DO 5499 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 5499 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 5499 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 5499 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 5499 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 143 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 805 STEP 3280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 18 STEP 3280 LAYER TopMetal1 ;
TRACKS X 2000 DO 660 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
GCELLGRID X 0 DO 419 STEP 6300 ;
GCELLGRID Y 0 DO 9 STEP 6300 ;
COMPONENTS 10 ;
    - u_far_flop0 sg13g2_dfrbpq_1 + PLACED ( 2549760 11340 ) FS ;
    - u_far_flop1 sg13g2_dfrbpq_1 + PLACED ( 2580000 11340 ) FS ;
    - u_far_flop2 sg13g2_dfrbpq_1 + PLACED ( 2549760 18900 ) FS ;
    - u_far_flop3 sg13g2_dfrbpq_1 + PLACED ( 2580000 18900 ) FS ;
    - u_far_flop4 sg13g2_dfrbpq_1 + PLACED ( 2549760 26460 ) FS ;
    - u_far_flop5 sg13g2_dfrbpq_1 + PLACED ( 2580000 26460 ) FS ;
    - u_far_flop6 sg13g2_dfrbpq_1 + PLACED ( 2549760 34020 ) FS ;
    - u_far_flop7 sg13g2_dfrbpq_1 + PLACED ( 2580000 34020 ) FS ;
    - u_reset_tie sg13g2_tiehi + PLACED ( 2540160 18900 ) FS ;
    - u_weak_drive sg13g2_buf_1 + PLACED ( 21120 26460 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 30240 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2639500 26460 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2639500 34020 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_weak_drive A ) + USE SIGNAL
      + ROUTED Metal3 ( 480 29820 ) ( * 30240 )
      NEW Metal3 ( 480 29820 ) ( 21600 * )
      NEW Metal2 ( 21600 28140 ) ( * 29820 )
      NEW Metal2 ( 21600 29820 ) Via2_YX
      NEW Metal1 ( 21600 28140 ) Via1_XY ;
    - d ( PIN d ) ( u_far_flop0 D ) + USE SIGNAL
      + ROUTED Metal3 ( 2639520 26040 ) ( * 26460 )
      NEW Metal3 ( 2627520 24780 ) ( * 26040 )
      NEW Metal3 ( 2627520 26040 ) ( 2639520 * )
      NEW Metal3 ( 2550720 24780 ) ( 2627520 * )
      NEW Metal2 ( 2550720 13860 ) ( * 24780 )
      NEW Metal2 ( 2550240 13860 ) ( 2550720 * )
      NEW Metal2 ( 2550720 24780 ) Via2_YX
      NEW Metal1 ( 2550240 13860 ) Via1_YY ;
    - far_clk ( u_weak_drive X ) ( u_far_flop7 CLK ) ( u_far_flop6 CLK ) ( u_far_flop5 CLK ) ( u_far_flop4 CLK ) ( u_far_flop3 CLK ) ( u_far_flop2 CLK )
      ( u_far_flop1 CLK ) ( u_far_flop0 CLK ) + USE SIGNAL
      + ROUTED Metal3 ( 2556480 28560 ) ( 2586720 * )
      NEW Metal3 ( 22560 28560 ) ( 2556480 * )
      NEW Metal2 ( 2586720 28560 ) ( * 36120 )
      NEW Metal2 ( 2586720 21000 ) ( * 28560 )
      NEW Metal2 ( 2586720 13440 ) ( * 21000 )
      NEW Metal2 ( 2556480 28560 ) ( * 36120 )
      NEW Metal2 ( 2556480 21000 ) ( * 28560 )
      NEW Metal2 ( 2556480 13440 ) ( * 21000 )
      NEW Metal2 ( 22560 27720 ) ( * 28560 )
      NEW Metal2 ( 2586720 28560 ) Via2_YX
      NEW Metal2 ( 2556480 28560 ) Via2_YX
      NEW Metal2 ( 22560 28560 ) Via2_YX
      NEW Metal1 ( 2586720 36120 ) Via1_XY
      NEW Metal1 ( 2556480 36120 ) Via1_XY
      NEW Metal1 ( 2586720 28560 ) Via1_XY
      NEW Metal1 ( 2556480 28560 ) Via1_XY
      NEW Metal1 ( 22560 27720 ) Via1_YY
      NEW Metal1 ( 2586720 21000 ) Via1_XY
      NEW Metal1 ( 2556480 21000 ) Via1_XY
      NEW Metal1 ( 2586720 13440 ) Via1_XY
      NEW Metal1 ( 2556480 13440 ) Via1_XY ;
    - q ( PIN q ) ( u_far_flop7 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 2592480 34020 ) ( 2639520 * )
      NEW Metal2 ( 2592480 34020 ) ( * 34860 )
      NEW Metal2 ( 2592480 34020 ) Via2_YX
      NEW Metal1 ( 2592480 34860 ) Via1_XY ;
    - reset_n ( u_reset_tie L_HI ) ( u_far_flop7 RESET_B ) ( u_far_flop6 RESET_B ) ( u_far_flop5 RESET_B ) ( u_far_flop4 RESET_B ) ( u_far_flop3 RESET_B ) ( u_far_flop2 RESET_B )
      ( u_far_flop1 RESET_B ) ( u_far_flop0 RESET_B ) + USE SIGNAL
      + ROUTED Metal3 ( 2552160 23940 ) ( 2582400 * )
      NEW Metal3 ( 2541600 21000 ) ( 2552160 * )
      NEW Metal2 ( 2582400 28560 ) ( * 36120 )
      NEW Metal2 ( 2582400 23940 ) ( * 28560 )
      NEW Metal2 ( 2582400 21000 ) ( * 23940 )
      NEW Metal2 ( 2582400 13440 ) ( * 21000 )
      NEW Metal2 ( 2552160 28560 ) ( * 36120 )
      NEW Metal2 ( 2552160 23940 ) ( * 28560 )
      NEW Metal2 ( 2552160 21000 ) ( * 23940 )
      NEW Metal2 ( 2552160 13440 ) ( * 21000 )
      NEW Metal2 ( 2541600 20160 ) ( * 21000 )
      NEW Metal2 ( 2582400 23940 ) Via2_YX
      NEW Metal2 ( 2552160 23940 ) Via2_YX
      NEW Metal2 ( 2552160 21000 ) Via2_YX
      NEW Metal2 ( 2541600 21000 ) Via2_YX
      NEW Metal1 ( 2582400 36120 ) Via1_XY
      NEW Metal1 ( 2552160 36120 ) Via1_XY
      NEW Metal1 ( 2582400 28560 ) Via1_XY
      NEW Metal1 ( 2552160 28560 ) Via1_XY
      NEW Metal1 ( 2582400 21000 ) Via1_XY
      NEW Metal1 ( 2552160 21000 ) Via1_XY
      NEW Metal1 ( 2541600 20160 ) Via1_YY
      NEW Metal1 ( 2582400 13440 ) Via1_XY
      NEW Metal1 ( 2552160 13440 ) Via1_XY ;
    - stage[0] ( u_far_flop1 D ) ( u_far_flop0 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 2580480 13860 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 2562240 13860 ) ( 2580480 * )
      NEW Metal2 ( 2562240 13860 ) ( * 14280 )
      NEW Metal2 ( 2580480 13860 ) Via2_YX
      NEW Metal2 ( 2562240 13860 ) Via2_YX
      NEW Metal1 ( 2562240 14280 ) Via1_XY
      NEW Metal1 ( 2580480 13860 ) Via1_YY ;
    - stage[1] ( u_far_flop2 D ) ( u_far_flop1 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 2550240 18900 ) ( 2592480 * )
      NEW Metal2 ( 2592480 14280 ) ( * 18900 )
      NEW Metal2 ( 2550240 18900 ) ( * 21000 )
      NEW Metal2 ( 2592480 18900 ) Via2_YX
      NEW Metal2 ( 2550240 18900 ) Via2_YX
      NEW Metal1 ( 2550240 21000 ) Via1_YY
      NEW Metal1 ( 2592480 14280 ) Via1_XY ;
    - stage[2] ( u_far_flop3 D ) ( u_far_flop2 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 2580480 21420 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 2562240 21420 ) ( 2580480 * )
      NEW Metal2 ( 2562240 21420 ) ( * 21840 )
      NEW Metal2 ( 2580480 21420 ) Via2_YX
      NEW Metal2 ( 2562240 21420 ) Via2_YX
      NEW Metal1 ( 2562240 21840 ) Via1_XY
      NEW Metal1 ( 2580480 21420 ) Via1_YY ;
    - stage[3] ( u_far_flop4 D ) ( u_far_flop3 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 2550240 26460 ) ( 2592480 * )
      NEW Metal2 ( 2592480 21840 ) ( * 26460 )
      NEW Metal2 ( 2550240 26460 ) ( * 28560 )
      NEW Metal2 ( 2592480 26460 ) Via2_YX
      NEW Metal2 ( 2550240 26460 ) Via2_YX
      NEW Metal1 ( 2550240 28560 ) Via1_YY
      NEW Metal1 ( 2592480 21840 ) Via1_XY ;
    - stage[4] ( u_far_flop5 D ) ( u_far_flop4 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 2580480 28980 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 2562240 28980 ) ( 2580480 * )
      NEW Metal2 ( 2562240 28980 ) ( * 29400 )
      NEW Metal2 ( 2580480 28980 ) Via2_YX
      NEW Metal2 ( 2562240 28980 ) Via2_YX
      NEW Metal1 ( 2562240 29400 ) Via1_XY
      NEW Metal1 ( 2580480 28980 ) Via1_YY ;
    - stage[5] ( u_far_flop6 D ) ( u_far_flop5 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 2550240 33180 ) ( 2592480 * )
      NEW Metal2 ( 2592480 29400 ) ( * 33180 )
      NEW Metal2 ( 2550240 33180 ) ( * 36120 )
      NEW Metal2 ( 2592480 33180 ) Via2_YX
      NEW Metal2 ( 2550240 33180 ) Via2_YX
      NEW Metal1 ( 2550240 36120 ) Via1_YY
      NEW Metal1 ( 2592480 29400 ) Via1_XY ;
    - stage[6] ( u_far_flop7 D ) ( u_far_flop6 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 2580480 36540 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 2562240 36540 ) ( 2580480 * )
      NEW Metal2 ( 2562240 36540 ) ( * 36960 )
      NEW Metal2 ( 2580480 36540 ) Via2_YX
      NEW Metal2 ( 2562240 36540 ) Via2_YX
      NEW Metal1 ( 2562240 36960 ) Via1_XY
      NEW Metal1 ( 2580480 36540 ) Via1_YY ;
END NETS
END DESIGN
