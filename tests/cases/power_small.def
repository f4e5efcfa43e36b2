# ============================================================================
# power_small.def: a port-to-flop path with one hold buffer
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - PHY_EDGE_ROW_1_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 540 ) N ;
    - r_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 810 ) FS ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4860 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 540 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 540 3090 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 1080 3090 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 5400 3090 ) N ;
END PINS
NETS 8 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( r_q D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( r_q CLK ) + USE CLOCK ;
    - _2_ ( r_q QN ) ( _1_ A ) + USE SIGNAL ;
    - net3 ( _1_ Y ) ( output1 A ) + USE SIGNAL ;
    - y ( output1 Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
