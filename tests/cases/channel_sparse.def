# ============================================================================
# channel_sparse.def: 120 nets across the cut, by channel_case.py
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 35640 18360 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 640 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 640 BY 1 STEP 54 0 ;
TRACKS X 16 DO 557 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 287 STEP 64 LAYER M7 ;
TRACKS X 12 DO 743 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 287 STEP 64 LAYER M6 ;
TRACKS X 12 DO 743 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 383 STEP 48 LAYER M5 ;
TRACKS X 9 DO 990 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 383 STEP 48 LAYER M4 ;
TRACKS X 9 DO 990 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 510 STEP 36 LAYER M3 ;
TRACKS X 9 DO 990 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 68 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 68 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 68 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 68 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 68 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 68 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 68 STEP 270 LAYER M2 ;
TRACKS X 9 DO 990 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 510 STEP 36 LAYER M1 ;
COMPONENTS 241 ;
    - u_bank fakeregfile_32x46 + FIXED ( 16740 540 ) N ;
    - west_0 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - east_0 BUFx2_ASAP7_75t_R + PLACED ( 34776 540 ) N ;
    - west_1 BUFx2_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - east_1 BUFx2_ASAP7_75t_R + PLACED ( 34452 540 ) N ;
    - west_2 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - east_2 BUFx2_ASAP7_75t_R + PLACED ( 34776 810 ) FS ;
    - west_3 BUFx2_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - east_3 BUFx2_ASAP7_75t_R + PLACED ( 34452 810 ) FS ;
    - west_4 BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - east_4 BUFx2_ASAP7_75t_R + PLACED ( 34776 1080 ) N ;
    - west_5 BUFx2_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - east_5 BUFx2_ASAP7_75t_R + PLACED ( 34452 1080 ) N ;
    - west_6 BUFx2_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - east_6 BUFx2_ASAP7_75t_R + PLACED ( 34776 1350 ) FS ;
    - west_7 BUFx2_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - east_7 BUFx2_ASAP7_75t_R + PLACED ( 34452 1350 ) FS ;
    - west_8 BUFx2_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - east_8 BUFx2_ASAP7_75t_R + PLACED ( 34776 1620 ) N ;
    - west_9 BUFx2_ASAP7_75t_R + PLACED ( 864 1620 ) N ;
    - east_9 BUFx2_ASAP7_75t_R + PLACED ( 34452 1620 ) N ;
    - west_10 BUFx2_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
    - east_10 BUFx2_ASAP7_75t_R + PLACED ( 34776 1890 ) FS ;
    - west_11 BUFx2_ASAP7_75t_R + PLACED ( 864 1890 ) FS ;
    - east_11 BUFx2_ASAP7_75t_R + PLACED ( 34452 1890 ) FS ;
    - west_12 BUFx2_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - east_12 BUFx2_ASAP7_75t_R + PLACED ( 34776 2160 ) N ;
    - west_13 BUFx2_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - east_13 BUFx2_ASAP7_75t_R + PLACED ( 34452 2160 ) N ;
    - west_14 BUFx2_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
    - east_14 BUFx2_ASAP7_75t_R + PLACED ( 34776 2430 ) FS ;
    - west_15 BUFx2_ASAP7_75t_R + PLACED ( 864 2430 ) FS ;
    - east_15 BUFx2_ASAP7_75t_R + PLACED ( 34452 2430 ) FS ;
    - west_16 BUFx2_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - east_16 BUFx2_ASAP7_75t_R + PLACED ( 34776 2700 ) N ;
    - west_17 BUFx2_ASAP7_75t_R + PLACED ( 864 2700 ) N ;
    - east_17 BUFx2_ASAP7_75t_R + PLACED ( 34452 2700 ) N ;
    - west_18 BUFx2_ASAP7_75t_R + PLACED ( 540 2970 ) FS ;
    - east_18 BUFx2_ASAP7_75t_R + PLACED ( 34776 2970 ) FS ;
    - west_19 BUFx2_ASAP7_75t_R + PLACED ( 864 2970 ) FS ;
    - east_19 BUFx2_ASAP7_75t_R + PLACED ( 34452 2970 ) FS ;
    - west_20 BUFx2_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - east_20 BUFx2_ASAP7_75t_R + PLACED ( 34776 3240 ) N ;
    - west_21 BUFx2_ASAP7_75t_R + PLACED ( 864 3240 ) N ;
    - east_21 BUFx2_ASAP7_75t_R + PLACED ( 34452 3240 ) N ;
    - west_22 BUFx2_ASAP7_75t_R + PLACED ( 540 3510 ) FS ;
    - east_22 BUFx2_ASAP7_75t_R + PLACED ( 34776 3510 ) FS ;
    - west_23 BUFx2_ASAP7_75t_R + PLACED ( 864 3510 ) FS ;
    - east_23 BUFx2_ASAP7_75t_R + PLACED ( 34452 3510 ) FS ;
    - west_24 BUFx2_ASAP7_75t_R + PLACED ( 540 3780 ) N ;
    - east_24 BUFx2_ASAP7_75t_R + PLACED ( 34776 3780 ) N ;
    - west_25 BUFx2_ASAP7_75t_R + PLACED ( 864 3780 ) N ;
    - east_25 BUFx2_ASAP7_75t_R + PLACED ( 34452 3780 ) N ;
    - west_26 BUFx2_ASAP7_75t_R + PLACED ( 540 4050 ) FS ;
    - east_26 BUFx2_ASAP7_75t_R + PLACED ( 34776 4050 ) FS ;
    - west_27 BUFx2_ASAP7_75t_R + PLACED ( 864 4050 ) FS ;
    - east_27 BUFx2_ASAP7_75t_R + PLACED ( 34452 4050 ) FS ;
    - west_28 BUFx2_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
    - east_28 BUFx2_ASAP7_75t_R + PLACED ( 34776 4320 ) N ;
    - west_29 BUFx2_ASAP7_75t_R + PLACED ( 864 4320 ) N ;
    - east_29 BUFx2_ASAP7_75t_R + PLACED ( 34452 4320 ) N ;
    - west_30 BUFx2_ASAP7_75t_R + PLACED ( 540 4590 ) FS ;
    - east_30 BUFx2_ASAP7_75t_R + PLACED ( 34776 4590 ) FS ;
    - west_31 BUFx2_ASAP7_75t_R + PLACED ( 864 4590 ) FS ;
    - east_31 BUFx2_ASAP7_75t_R + PLACED ( 34452 4590 ) FS ;
    - west_32 BUFx2_ASAP7_75t_R + PLACED ( 540 4860 ) N ;
    - east_32 BUFx2_ASAP7_75t_R + PLACED ( 34776 4860 ) N ;
    - west_33 BUFx2_ASAP7_75t_R + PLACED ( 864 4860 ) N ;
    - east_33 BUFx2_ASAP7_75t_R + PLACED ( 34452 4860 ) N ;
    - west_34 BUFx2_ASAP7_75t_R + PLACED ( 540 5130 ) FS ;
    - east_34 BUFx2_ASAP7_75t_R + PLACED ( 34776 5130 ) FS ;
    - west_35 BUFx2_ASAP7_75t_R + PLACED ( 864 5130 ) FS ;
    - east_35 BUFx2_ASAP7_75t_R + PLACED ( 34452 5130 ) FS ;
    - west_36 BUFx2_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
    - east_36 BUFx2_ASAP7_75t_R + PLACED ( 34776 5400 ) N ;
    - west_37 BUFx2_ASAP7_75t_R + PLACED ( 864 5400 ) N ;
    - east_37 BUFx2_ASAP7_75t_R + PLACED ( 34452 5400 ) N ;
    - west_38 BUFx2_ASAP7_75t_R + PLACED ( 540 5670 ) FS ;
    - east_38 BUFx2_ASAP7_75t_R + PLACED ( 34776 5670 ) FS ;
    - west_39 BUFx2_ASAP7_75t_R + PLACED ( 864 5670 ) FS ;
    - east_39 BUFx2_ASAP7_75t_R + PLACED ( 34452 5670 ) FS ;
    - west_40 BUFx2_ASAP7_75t_R + PLACED ( 540 5940 ) N ;
    - east_40 BUFx2_ASAP7_75t_R + PLACED ( 34776 5940 ) N ;
    - west_41 BUFx2_ASAP7_75t_R + PLACED ( 864 5940 ) N ;
    - east_41 BUFx2_ASAP7_75t_R + PLACED ( 34452 5940 ) N ;
    - west_42 BUFx2_ASAP7_75t_R + PLACED ( 540 6210 ) FS ;
    - east_42 BUFx2_ASAP7_75t_R + PLACED ( 34776 6210 ) FS ;
    - west_43 BUFx2_ASAP7_75t_R + PLACED ( 864 6210 ) FS ;
    - east_43 BUFx2_ASAP7_75t_R + PLACED ( 34452 6210 ) FS ;
    - west_44 BUFx2_ASAP7_75t_R + PLACED ( 540 6480 ) N ;
    - east_44 BUFx2_ASAP7_75t_R + PLACED ( 34776 6480 ) N ;
    - west_45 BUFx2_ASAP7_75t_R + PLACED ( 864 6480 ) N ;
    - east_45 BUFx2_ASAP7_75t_R + PLACED ( 34452 6480 ) N ;
    - west_46 BUFx2_ASAP7_75t_R + PLACED ( 540 6750 ) FS ;
    - east_46 BUFx2_ASAP7_75t_R + PLACED ( 34776 6750 ) FS ;
    - west_47 BUFx2_ASAP7_75t_R + PLACED ( 864 6750 ) FS ;
    - east_47 BUFx2_ASAP7_75t_R + PLACED ( 34452 6750 ) FS ;
    - west_48 BUFx2_ASAP7_75t_R + PLACED ( 540 7020 ) N ;
    - east_48 BUFx2_ASAP7_75t_R + PLACED ( 34776 7020 ) N ;
    - west_49 BUFx2_ASAP7_75t_R + PLACED ( 864 7020 ) N ;
    - east_49 BUFx2_ASAP7_75t_R + PLACED ( 34452 7020 ) N ;
    - west_50 BUFx2_ASAP7_75t_R + PLACED ( 540 7290 ) FS ;
    - east_50 BUFx2_ASAP7_75t_R + PLACED ( 34776 7290 ) FS ;
    - west_51 BUFx2_ASAP7_75t_R + PLACED ( 864 7290 ) FS ;
    - east_51 BUFx2_ASAP7_75t_R + PLACED ( 34452 7290 ) FS ;
    - west_52 BUFx2_ASAP7_75t_R + PLACED ( 540 7560 ) N ;
    - east_52 BUFx2_ASAP7_75t_R + PLACED ( 34776 7560 ) N ;
    - west_53 BUFx2_ASAP7_75t_R + PLACED ( 864 7560 ) N ;
    - east_53 BUFx2_ASAP7_75t_R + PLACED ( 34452 7560 ) N ;
    - west_54 BUFx2_ASAP7_75t_R + PLACED ( 540 7830 ) FS ;
    - east_54 BUFx2_ASAP7_75t_R + PLACED ( 34776 7830 ) FS ;
    - west_55 BUFx2_ASAP7_75t_R + PLACED ( 864 7830 ) FS ;
    - east_55 BUFx2_ASAP7_75t_R + PLACED ( 34452 7830 ) FS ;
    - west_56 BUFx2_ASAP7_75t_R + PLACED ( 540 8100 ) N ;
    - east_56 BUFx2_ASAP7_75t_R + PLACED ( 34776 8100 ) N ;
    - west_57 BUFx2_ASAP7_75t_R + PLACED ( 864 8100 ) N ;
    - east_57 BUFx2_ASAP7_75t_R + PLACED ( 34452 8100 ) N ;
    - west_58 BUFx2_ASAP7_75t_R + PLACED ( 540 8370 ) FS ;
    - east_58 BUFx2_ASAP7_75t_R + PLACED ( 34776 8370 ) FS ;
    - west_59 BUFx2_ASAP7_75t_R + PLACED ( 864 8370 ) FS ;
    - east_59 BUFx2_ASAP7_75t_R + PLACED ( 34452 8370 ) FS ;
    - west_60 BUFx2_ASAP7_75t_R + PLACED ( 540 8640 ) N ;
    - east_60 BUFx2_ASAP7_75t_R + PLACED ( 34776 8640 ) N ;
    - west_61 BUFx2_ASAP7_75t_R + PLACED ( 864 8640 ) N ;
    - east_61 BUFx2_ASAP7_75t_R + PLACED ( 34452 8640 ) N ;
    - west_62 BUFx2_ASAP7_75t_R + PLACED ( 540 8910 ) FS ;
    - east_62 BUFx2_ASAP7_75t_R + PLACED ( 34776 8910 ) FS ;
    - west_63 BUFx2_ASAP7_75t_R + PLACED ( 864 8910 ) FS ;
    - east_63 BUFx2_ASAP7_75t_R + PLACED ( 34452 8910 ) FS ;
    - west_64 BUFx2_ASAP7_75t_R + PLACED ( 540 9180 ) N ;
    - east_64 BUFx2_ASAP7_75t_R + PLACED ( 34776 9180 ) N ;
    - west_65 BUFx2_ASAP7_75t_R + PLACED ( 864 9180 ) N ;
    - east_65 BUFx2_ASAP7_75t_R + PLACED ( 34452 9180 ) N ;
    - west_66 BUFx2_ASAP7_75t_R + PLACED ( 540 9450 ) FS ;
    - east_66 BUFx2_ASAP7_75t_R + PLACED ( 34776 9450 ) FS ;
    - west_67 BUFx2_ASAP7_75t_R + PLACED ( 864 9450 ) FS ;
    - east_67 BUFx2_ASAP7_75t_R + PLACED ( 34452 9450 ) FS ;
    - west_68 BUFx2_ASAP7_75t_R + PLACED ( 540 9720 ) N ;
    - east_68 BUFx2_ASAP7_75t_R + PLACED ( 34776 9720 ) N ;
    - west_69 BUFx2_ASAP7_75t_R + PLACED ( 864 9720 ) N ;
    - east_69 BUFx2_ASAP7_75t_R + PLACED ( 34452 9720 ) N ;
    - west_70 BUFx2_ASAP7_75t_R + PLACED ( 540 9990 ) FS ;
    - east_70 BUFx2_ASAP7_75t_R + PLACED ( 34776 9990 ) FS ;
    - west_71 BUFx2_ASAP7_75t_R + PLACED ( 864 9990 ) FS ;
    - east_71 BUFx2_ASAP7_75t_R + PLACED ( 34452 9990 ) FS ;
    - west_72 BUFx2_ASAP7_75t_R + PLACED ( 540 10260 ) N ;
    - east_72 BUFx2_ASAP7_75t_R + PLACED ( 34776 10260 ) N ;
    - west_73 BUFx2_ASAP7_75t_R + PLACED ( 864 10260 ) N ;
    - east_73 BUFx2_ASAP7_75t_R + PLACED ( 34452 10260 ) N ;
    - west_74 BUFx2_ASAP7_75t_R + PLACED ( 540 10530 ) FS ;
    - east_74 BUFx2_ASAP7_75t_R + PLACED ( 34776 10530 ) FS ;
    - west_75 BUFx2_ASAP7_75t_R + PLACED ( 864 10530 ) FS ;
    - east_75 BUFx2_ASAP7_75t_R + PLACED ( 34452 10530 ) FS ;
    - west_76 BUFx2_ASAP7_75t_R + PLACED ( 540 10800 ) N ;
    - east_76 BUFx2_ASAP7_75t_R + PLACED ( 34776 10800 ) N ;
    - west_77 BUFx2_ASAP7_75t_R + PLACED ( 864 10800 ) N ;
    - east_77 BUFx2_ASAP7_75t_R + PLACED ( 34452 10800 ) N ;
    - west_78 BUFx2_ASAP7_75t_R + PLACED ( 540 11070 ) FS ;
    - east_78 BUFx2_ASAP7_75t_R + PLACED ( 34776 11070 ) FS ;
    - west_79 BUFx2_ASAP7_75t_R + PLACED ( 864 11070 ) FS ;
    - east_79 BUFx2_ASAP7_75t_R + PLACED ( 34452 11070 ) FS ;
    - west_80 BUFx2_ASAP7_75t_R + PLACED ( 540 11340 ) N ;
    - east_80 BUFx2_ASAP7_75t_R + PLACED ( 34776 11340 ) N ;
    - west_81 BUFx2_ASAP7_75t_R + PLACED ( 864 11340 ) N ;
    - east_81 BUFx2_ASAP7_75t_R + PLACED ( 34452 11340 ) N ;
    - west_82 BUFx2_ASAP7_75t_R + PLACED ( 540 11610 ) FS ;
    - east_82 BUFx2_ASAP7_75t_R + PLACED ( 34776 11610 ) FS ;
    - west_83 BUFx2_ASAP7_75t_R + PLACED ( 864 11610 ) FS ;
    - east_83 BUFx2_ASAP7_75t_R + PLACED ( 34452 11610 ) FS ;
    - west_84 BUFx2_ASAP7_75t_R + PLACED ( 540 11880 ) N ;
    - east_84 BUFx2_ASAP7_75t_R + PLACED ( 34776 11880 ) N ;
    - west_85 BUFx2_ASAP7_75t_R + PLACED ( 864 11880 ) N ;
    - east_85 BUFx2_ASAP7_75t_R + PLACED ( 34452 11880 ) N ;
    - west_86 BUFx2_ASAP7_75t_R + PLACED ( 540 12150 ) FS ;
    - east_86 BUFx2_ASAP7_75t_R + PLACED ( 34776 12150 ) FS ;
    - west_87 BUFx2_ASAP7_75t_R + PLACED ( 864 12150 ) FS ;
    - east_87 BUFx2_ASAP7_75t_R + PLACED ( 34452 12150 ) FS ;
    - west_88 BUFx2_ASAP7_75t_R + PLACED ( 540 12420 ) N ;
    - east_88 BUFx2_ASAP7_75t_R + PLACED ( 34776 12420 ) N ;
    - west_89 BUFx2_ASAP7_75t_R + PLACED ( 864 12420 ) N ;
    - east_89 BUFx2_ASAP7_75t_R + PLACED ( 34452 12420 ) N ;
    - west_90 BUFx2_ASAP7_75t_R + PLACED ( 540 12690 ) FS ;
    - east_90 BUFx2_ASAP7_75t_R + PLACED ( 34776 12690 ) FS ;
    - west_91 BUFx2_ASAP7_75t_R + PLACED ( 864 12690 ) FS ;
    - east_91 BUFx2_ASAP7_75t_R + PLACED ( 34452 12690 ) FS ;
    - west_92 BUFx2_ASAP7_75t_R + PLACED ( 540 12960 ) N ;
    - east_92 BUFx2_ASAP7_75t_R + PLACED ( 34776 12960 ) N ;
    - west_93 BUFx2_ASAP7_75t_R + PLACED ( 864 12960 ) N ;
    - east_93 BUFx2_ASAP7_75t_R + PLACED ( 34452 12960 ) N ;
    - west_94 BUFx2_ASAP7_75t_R + PLACED ( 540 13230 ) FS ;
    - east_94 BUFx2_ASAP7_75t_R + PLACED ( 34776 13230 ) FS ;
    - west_95 BUFx2_ASAP7_75t_R + PLACED ( 864 13230 ) FS ;
    - east_95 BUFx2_ASAP7_75t_R + PLACED ( 34452 13230 ) FS ;
    - west_96 BUFx2_ASAP7_75t_R + PLACED ( 540 13500 ) N ;
    - east_96 BUFx2_ASAP7_75t_R + PLACED ( 34776 13500 ) N ;
    - west_97 BUFx2_ASAP7_75t_R + PLACED ( 864 13500 ) N ;
    - east_97 BUFx2_ASAP7_75t_R + PLACED ( 34452 13500 ) N ;
    - west_98 BUFx2_ASAP7_75t_R + PLACED ( 540 13770 ) FS ;
    - east_98 BUFx2_ASAP7_75t_R + PLACED ( 34776 13770 ) FS ;
    - west_99 BUFx2_ASAP7_75t_R + PLACED ( 864 13770 ) FS ;
    - east_99 BUFx2_ASAP7_75t_R + PLACED ( 34452 13770 ) FS ;
    - west_100 BUFx2_ASAP7_75t_R + PLACED ( 540 14040 ) N ;
    - east_100 BUFx2_ASAP7_75t_R + PLACED ( 34776 14040 ) N ;
    - west_101 BUFx2_ASAP7_75t_R + PLACED ( 864 14040 ) N ;
    - east_101 BUFx2_ASAP7_75t_R + PLACED ( 34452 14040 ) N ;
    - west_102 BUFx2_ASAP7_75t_R + PLACED ( 540 14310 ) FS ;
    - east_102 BUFx2_ASAP7_75t_R + PLACED ( 34776 14310 ) FS ;
    - west_103 BUFx2_ASAP7_75t_R + PLACED ( 864 14310 ) FS ;
    - east_103 BUFx2_ASAP7_75t_R + PLACED ( 34452 14310 ) FS ;
    - west_104 BUFx2_ASAP7_75t_R + PLACED ( 540 14580 ) N ;
    - east_104 BUFx2_ASAP7_75t_R + PLACED ( 34776 14580 ) N ;
    - west_105 BUFx2_ASAP7_75t_R + PLACED ( 864 14580 ) N ;
    - east_105 BUFx2_ASAP7_75t_R + PLACED ( 34452 14580 ) N ;
    - west_106 BUFx2_ASAP7_75t_R + PLACED ( 540 14850 ) FS ;
    - east_106 BUFx2_ASAP7_75t_R + PLACED ( 34776 14850 ) FS ;
    - west_107 BUFx2_ASAP7_75t_R + PLACED ( 864 14850 ) FS ;
    - east_107 BUFx2_ASAP7_75t_R + PLACED ( 34452 14850 ) FS ;
    - west_108 BUFx2_ASAP7_75t_R + PLACED ( 540 15120 ) N ;
    - east_108 BUFx2_ASAP7_75t_R + PLACED ( 34776 15120 ) N ;
    - west_109 BUFx2_ASAP7_75t_R + PLACED ( 864 15120 ) N ;
    - east_109 BUFx2_ASAP7_75t_R + PLACED ( 34452 15120 ) N ;
    - west_110 BUFx2_ASAP7_75t_R + PLACED ( 540 15390 ) FS ;
    - east_110 BUFx2_ASAP7_75t_R + PLACED ( 34776 15390 ) FS ;
    - west_111 BUFx2_ASAP7_75t_R + PLACED ( 864 15390 ) FS ;
    - east_111 BUFx2_ASAP7_75t_R + PLACED ( 34452 15390 ) FS ;
    - west_112 BUFx2_ASAP7_75t_R + PLACED ( 540 15660 ) N ;
    - east_112 BUFx2_ASAP7_75t_R + PLACED ( 34776 15660 ) N ;
    - west_113 BUFx2_ASAP7_75t_R + PLACED ( 864 15660 ) N ;
    - east_113 BUFx2_ASAP7_75t_R + PLACED ( 34452 15660 ) N ;
    - west_114 BUFx2_ASAP7_75t_R + PLACED ( 540 15930 ) FS ;
    - east_114 BUFx2_ASAP7_75t_R + PLACED ( 34776 15930 ) FS ;
    - west_115 BUFx2_ASAP7_75t_R + PLACED ( 864 15930 ) FS ;
    - east_115 BUFx2_ASAP7_75t_R + PLACED ( 34452 15930 ) FS ;
    - west_116 BUFx2_ASAP7_75t_R + PLACED ( 540 16200 ) N ;
    - east_116 BUFx2_ASAP7_75t_R + PLACED ( 34776 16200 ) N ;
    - west_117 BUFx2_ASAP7_75t_R + PLACED ( 864 16200 ) N ;
    - east_117 BUFx2_ASAP7_75t_R + PLACED ( 34452 16200 ) N ;
    - west_118 BUFx2_ASAP7_75t_R + PLACED ( 540 16470 ) FS ;
    - east_118 BUFx2_ASAP7_75t_R + PLACED ( 34776 16470 ) FS ;
    - west_119 BUFx2_ASAP7_75t_R + PLACED ( 864 16470 ) FS ;
    - east_119 BUFx2_ASAP7_75t_R + PLACED ( 34452 16470 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4050 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 4050 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4590 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 4590 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 5130 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 5130 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 5670 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 5670 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 6210 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 6210 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 6750 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 6750 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 7290 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 7290 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 7830 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 7830 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 8370 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 8370 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 8910 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 8910 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 9450 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 9450 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 9990 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 9990 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 10530 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 10530 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 11070 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 11070 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 11610 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 11610 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 12150 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 12150 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 12690 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 12690 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 13230 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 13230 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 13770 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 13770 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 14310 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 14310 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 14850 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 14850 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 15390 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 15390 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 15930 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 15930 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 16470 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 16470 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 17010 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 17010 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 17550 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 17550 ) ( 35100 * )
      NEW M5 120 + SHAPE STRIPE ( 840 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 6240 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 11640 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 17040 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 22440 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 27840 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 33240 540 ) ( * 17820 )
      NEW M6 288 + SHAPE STRIPE ( 540 1053 ) ( 35100 * )
      NEW M6 288 + SHAPE STRIPE ( 540 6453 ) ( 35100 * )
      NEW M6 288 + SHAPE STRIPE ( 540 11853 ) ( 35100 * )
      NEW M6 288 + SHAPE STRIPE ( 540 17253 ) ( 35100 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2700 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2700 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3240 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 3240 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3780 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 3780 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4320 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 4320 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4860 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 4860 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 5400 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 5400 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 5940 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 5940 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 6480 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 6480 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 7020 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 7020 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 7560 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 7560 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 8100 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 8100 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 8640 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 8640 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 9180 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 9180 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 9720 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 9720 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 10260 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 10260 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 10800 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 10800 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 11340 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 11340 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 11880 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 11880 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 12420 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 12420 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 12960 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 12960 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 13500 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 13500 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 14040 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 14040 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 14580 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 14580 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 15120 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 15120 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 15660 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 15660 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 16200 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 16200 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 16740 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 16740 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 17280 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 17280 ) ( 35100 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 17820 ) ( 35100 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 17820 ) ( 35100 * )
      NEW M5 120 + SHAPE STRIPE ( 3540 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 8940 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 14340 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 19740 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 25140 540 ) ( * 17820 )
      NEW M5 120 + SHAPE STRIPE ( 30540 540 ) ( * 17820 )
      NEW M6 288 + SHAPE STRIPE ( 540 3753 ) ( 35100 * )
      NEW M6 288 + SHAPE STRIPE ( 540 9153 ) ( 35100 * )
      NEW M6 288 + SHAPE STRIPE ( 540 14553 ) ( 35100 * ) ;
END SPECIALNETS
NETS 120 ;
    - link_0 ( west_0 Y ) ( east_0 A ) + USE SIGNAL ;
    - link_1 ( west_1 Y ) ( east_1 A ) + USE SIGNAL ;
    - link_2 ( west_2 Y ) ( east_2 A ) + USE SIGNAL ;
    - link_3 ( west_3 Y ) ( east_3 A ) + USE SIGNAL ;
    - link_4 ( west_4 Y ) ( east_4 A ) + USE SIGNAL ;
    - link_5 ( west_5 Y ) ( east_5 A ) + USE SIGNAL ;
    - link_6 ( west_6 Y ) ( east_6 A ) + USE SIGNAL ;
    - link_7 ( west_7 Y ) ( east_7 A ) + USE SIGNAL ;
    - link_8 ( west_8 Y ) ( east_8 A ) + USE SIGNAL ;
    - link_9 ( west_9 Y ) ( east_9 A ) + USE SIGNAL ;
    - link_10 ( west_10 Y ) ( east_10 A ) + USE SIGNAL ;
    - link_11 ( west_11 Y ) ( east_11 A ) + USE SIGNAL ;
    - link_12 ( west_12 Y ) ( east_12 A ) + USE SIGNAL ;
    - link_13 ( west_13 Y ) ( east_13 A ) + USE SIGNAL ;
    - link_14 ( west_14 Y ) ( east_14 A ) + USE SIGNAL ;
    - link_15 ( west_15 Y ) ( east_15 A ) + USE SIGNAL ;
    - link_16 ( west_16 Y ) ( east_16 A ) + USE SIGNAL ;
    - link_17 ( west_17 Y ) ( east_17 A ) + USE SIGNAL ;
    - link_18 ( west_18 Y ) ( east_18 A ) + USE SIGNAL ;
    - link_19 ( west_19 Y ) ( east_19 A ) + USE SIGNAL ;
    - link_20 ( west_20 Y ) ( east_20 A ) + USE SIGNAL ;
    - link_21 ( west_21 Y ) ( east_21 A ) + USE SIGNAL ;
    - link_22 ( west_22 Y ) ( east_22 A ) + USE SIGNAL ;
    - link_23 ( west_23 Y ) ( east_23 A ) + USE SIGNAL ;
    - link_24 ( west_24 Y ) ( east_24 A ) + USE SIGNAL ;
    - link_25 ( west_25 Y ) ( east_25 A ) + USE SIGNAL ;
    - link_26 ( west_26 Y ) ( east_26 A ) + USE SIGNAL ;
    - link_27 ( west_27 Y ) ( east_27 A ) + USE SIGNAL ;
    - link_28 ( west_28 Y ) ( east_28 A ) + USE SIGNAL ;
    - link_29 ( west_29 Y ) ( east_29 A ) + USE SIGNAL ;
    - link_30 ( west_30 Y ) ( east_30 A ) + USE SIGNAL ;
    - link_31 ( west_31 Y ) ( east_31 A ) + USE SIGNAL ;
    - link_32 ( west_32 Y ) ( east_32 A ) + USE SIGNAL ;
    - link_33 ( west_33 Y ) ( east_33 A ) + USE SIGNAL ;
    - link_34 ( west_34 Y ) ( east_34 A ) + USE SIGNAL ;
    - link_35 ( west_35 Y ) ( east_35 A ) + USE SIGNAL ;
    - link_36 ( west_36 Y ) ( east_36 A ) + USE SIGNAL ;
    - link_37 ( west_37 Y ) ( east_37 A ) + USE SIGNAL ;
    - link_38 ( west_38 Y ) ( east_38 A ) + USE SIGNAL ;
    - link_39 ( west_39 Y ) ( east_39 A ) + USE SIGNAL ;
    - link_40 ( west_40 Y ) ( east_40 A ) + USE SIGNAL ;
    - link_41 ( west_41 Y ) ( east_41 A ) + USE SIGNAL ;
    - link_42 ( west_42 Y ) ( east_42 A ) + USE SIGNAL ;
    - link_43 ( west_43 Y ) ( east_43 A ) + USE SIGNAL ;
    - link_44 ( west_44 Y ) ( east_44 A ) + USE SIGNAL ;
    - link_45 ( west_45 Y ) ( east_45 A ) + USE SIGNAL ;
    - link_46 ( west_46 Y ) ( east_46 A ) + USE SIGNAL ;
    - link_47 ( west_47 Y ) ( east_47 A ) + USE SIGNAL ;
    - link_48 ( west_48 Y ) ( east_48 A ) + USE SIGNAL ;
    - link_49 ( west_49 Y ) ( east_49 A ) + USE SIGNAL ;
    - link_50 ( west_50 Y ) ( east_50 A ) + USE SIGNAL ;
    - link_51 ( west_51 Y ) ( east_51 A ) + USE SIGNAL ;
    - link_52 ( west_52 Y ) ( east_52 A ) + USE SIGNAL ;
    - link_53 ( west_53 Y ) ( east_53 A ) + USE SIGNAL ;
    - link_54 ( west_54 Y ) ( east_54 A ) + USE SIGNAL ;
    - link_55 ( west_55 Y ) ( east_55 A ) + USE SIGNAL ;
    - link_56 ( west_56 Y ) ( east_56 A ) + USE SIGNAL ;
    - link_57 ( west_57 Y ) ( east_57 A ) + USE SIGNAL ;
    - link_58 ( west_58 Y ) ( east_58 A ) + USE SIGNAL ;
    - link_59 ( west_59 Y ) ( east_59 A ) + USE SIGNAL ;
    - link_60 ( west_60 Y ) ( east_60 A ) + USE SIGNAL ;
    - link_61 ( west_61 Y ) ( east_61 A ) + USE SIGNAL ;
    - link_62 ( west_62 Y ) ( east_62 A ) + USE SIGNAL ;
    - link_63 ( west_63 Y ) ( east_63 A ) + USE SIGNAL ;
    - link_64 ( west_64 Y ) ( east_64 A ) + USE SIGNAL ;
    - link_65 ( west_65 Y ) ( east_65 A ) + USE SIGNAL ;
    - link_66 ( west_66 Y ) ( east_66 A ) + USE SIGNAL ;
    - link_67 ( west_67 Y ) ( east_67 A ) + USE SIGNAL ;
    - link_68 ( west_68 Y ) ( east_68 A ) + USE SIGNAL ;
    - link_69 ( west_69 Y ) ( east_69 A ) + USE SIGNAL ;
    - link_70 ( west_70 Y ) ( east_70 A ) + USE SIGNAL ;
    - link_71 ( west_71 Y ) ( east_71 A ) + USE SIGNAL ;
    - link_72 ( west_72 Y ) ( east_72 A ) + USE SIGNAL ;
    - link_73 ( west_73 Y ) ( east_73 A ) + USE SIGNAL ;
    - link_74 ( west_74 Y ) ( east_74 A ) + USE SIGNAL ;
    - link_75 ( west_75 Y ) ( east_75 A ) + USE SIGNAL ;
    - link_76 ( west_76 Y ) ( east_76 A ) + USE SIGNAL ;
    - link_77 ( west_77 Y ) ( east_77 A ) + USE SIGNAL ;
    - link_78 ( west_78 Y ) ( east_78 A ) + USE SIGNAL ;
    - link_79 ( west_79 Y ) ( east_79 A ) + USE SIGNAL ;
    - link_80 ( west_80 Y ) ( east_80 A ) + USE SIGNAL ;
    - link_81 ( west_81 Y ) ( east_81 A ) + USE SIGNAL ;
    - link_82 ( west_82 Y ) ( east_82 A ) + USE SIGNAL ;
    - link_83 ( west_83 Y ) ( east_83 A ) + USE SIGNAL ;
    - link_84 ( west_84 Y ) ( east_84 A ) + USE SIGNAL ;
    - link_85 ( west_85 Y ) ( east_85 A ) + USE SIGNAL ;
    - link_86 ( west_86 Y ) ( east_86 A ) + USE SIGNAL ;
    - link_87 ( west_87 Y ) ( east_87 A ) + USE SIGNAL ;
    - link_88 ( west_88 Y ) ( east_88 A ) + USE SIGNAL ;
    - link_89 ( west_89 Y ) ( east_89 A ) + USE SIGNAL ;
    - link_90 ( west_90 Y ) ( east_90 A ) + USE SIGNAL ;
    - link_91 ( west_91 Y ) ( east_91 A ) + USE SIGNAL ;
    - link_92 ( west_92 Y ) ( east_92 A ) + USE SIGNAL ;
    - link_93 ( west_93 Y ) ( east_93 A ) + USE SIGNAL ;
    - link_94 ( west_94 Y ) ( east_94 A ) + USE SIGNAL ;
    - link_95 ( west_95 Y ) ( east_95 A ) + USE SIGNAL ;
    - link_96 ( west_96 Y ) ( east_96 A ) + USE SIGNAL ;
    - link_97 ( west_97 Y ) ( east_97 A ) + USE SIGNAL ;
    - link_98 ( west_98 Y ) ( east_98 A ) + USE SIGNAL ;
    - link_99 ( west_99 Y ) ( east_99 A ) + USE SIGNAL ;
    - link_100 ( west_100 Y ) ( east_100 A ) + USE SIGNAL ;
    - link_101 ( west_101 Y ) ( east_101 A ) + USE SIGNAL ;
    - link_102 ( west_102 Y ) ( east_102 A ) + USE SIGNAL ;
    - link_103 ( west_103 Y ) ( east_103 A ) + USE SIGNAL ;
    - link_104 ( west_104 Y ) ( east_104 A ) + USE SIGNAL ;
    - link_105 ( west_105 Y ) ( east_105 A ) + USE SIGNAL ;
    - link_106 ( west_106 Y ) ( east_106 A ) + USE SIGNAL ;
    - link_107 ( west_107 Y ) ( east_107 A ) + USE SIGNAL ;
    - link_108 ( west_108 Y ) ( east_108 A ) + USE SIGNAL ;
    - link_109 ( west_109 Y ) ( east_109 A ) + USE SIGNAL ;
    - link_110 ( west_110 Y ) ( east_110 A ) + USE SIGNAL ;
    - link_111 ( west_111 Y ) ( east_111 A ) + USE SIGNAL ;
    - link_112 ( west_112 Y ) ( east_112 A ) + USE SIGNAL ;
    - link_113 ( west_113 Y ) ( east_113 A ) + USE SIGNAL ;
    - link_114 ( west_114 Y ) ( east_114 A ) + USE SIGNAL ;
    - link_115 ( west_115 Y ) ( east_115 A ) + USE SIGNAL ;
    - link_116 ( west_116 Y ) ( east_116 A ) + USE SIGNAL ;
    - link_117 ( west_117 Y ) ( east_117 A ) + USE SIGNAL ;
    - link_118 ( west_118 Y ) ( east_118 A ) + USE SIGNAL ;
    - link_119 ( west_119 Y ) ( east_119 A ) + USE SIGNAL ;
END NETS
END DESIGN
