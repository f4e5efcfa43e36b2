# ============================================================================
# spare_tie_heavy.def: one spare tie serving six inputs
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 540 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 810 ) FS ;
    - r_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - spare_g00_00_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - spare_g00_00_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
    - spare_g00_00_NOR2x1_5 NOR2x1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - spare_g00_00_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - spare_g00_00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 5940 810 ) FS ;
    - spare_g01_00_AND2x2_3 AND2x2_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
    - spare_g01_00_OR2x2_4 OR2x2_ASAP7_75t_R + PLACED ( 8100 810 ) FS ;
    - spare_g01_00_tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 8640 810 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 540 ) N ;
END COMPONENTS
PINS 6 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 540 3090 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 1080 3090 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 1620 3090 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 2160 3090 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 4860 3090 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -150 ) ( 12 150 ) + PLACED ( 8100 3090 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( r_q CLK ) ( spare_g00_00_flop_2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( r_q SE ) ( spare_g00_00_flop_2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r_q SI ) + USE SIGNAL ;
    - a ( PIN a ) ( r_q D ) ( spare_g01_00_AND2x2_3 B ) + USE SIGNAL ;
    - _1_ ( r_q QN ) ( spare_g00_00_flop_2 SI ) ( spare_g01_00_AND2x2_3 A ) + USE SIGNAL ;
    - scan_out[0] ( spare_g00_00_flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - y ( spare_g01_00_AND2x2_3 Y ) ( PIN y ) + USE SIGNAL ;
    - spare_g00_00_tie_0 ( spare_g00_00_tie_0 L ) ( spare_g00_00_INVx1_0 A ) ( spare_g00_00_NAND2x1_1 A )
      ( spare_g00_00_NAND2x1_1 B ) ( spare_g00_00_NOR2x1_5 A ) ( spare_g00_00_NOR2x1_5 B )
      ( spare_g00_00_flop_2 D ) + USE SIGNAL ;
    - spare_g01_00_tie_0 ( spare_g01_00_tie_0 H ) ( spare_g01_00_OR2x2_4 A ) ( spare_g01_00_OR2x2_4 B ) + USE SIGNAL ;
END NETS
END DESIGN
