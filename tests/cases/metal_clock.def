VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 5 ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_g00_00_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - spare_g00_00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 10000 1350 ) ;
END SPECIALNETS
NETS 4 ;
    - n_and ( u_and Y ) ( u_reg D )
      + ROUTED M2 ( 3400 1200 ) ( 1200 * ) ;
    - n_q ( u_reg QN ) ( u_and A ) ( spare_g00_00_NAND2x1_0 A )
      + ROUTED M2 ( 1300 1150 ) ( 5500 * ) ;
    - spare_g00_00_const_0 ( spare_g00_00_tie_0 L ) ( spare_g00_00_NAND2x1_0 B )
      + ROUTED M2 ( 5500 1150 ) ( 6600 * ) ;
    - clknet_0 ( u_reg CLK ) + USE CLOCK
      + ROUTED M3 ( 1100 1100 ) ( * 4100 ) ;
END NETS
END DESIGN
