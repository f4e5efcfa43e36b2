# ============================================================================
# channel_gap.def: 200 nets across a 20 nm gap between banks, by channel_case.py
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
COMPONENTS 402 ;
    - u_bank_0 fakeregfile_32x46 + FIXED ( 11730 540 ) N ;
    - u_bank_1 fakeregfile_32x46 + FIXED ( 17830 540 ) N ;
    - west_0 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - east_0 BUFx2_ASAP7_75t_R + PLACED ( 34776 540 ) N ;
    - west_1 BUFx2_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - east_1 BUFx2_ASAP7_75t_R + PLACED ( 34452 540 ) N ;
    - west_2 BUFx2_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - east_2 BUFx2_ASAP7_75t_R + PLACED ( 34128 540 ) N ;
    - west_3 BUFx2_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - east_3 BUFx2_ASAP7_75t_R + PLACED ( 33804 540 ) N ;
    - west_4 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - east_4 BUFx2_ASAP7_75t_R + PLACED ( 34776 810 ) FS ;
    - west_5 BUFx2_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - east_5 BUFx2_ASAP7_75t_R + PLACED ( 34452 810 ) FS ;
    - west_6 BUFx2_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
    - east_6 BUFx2_ASAP7_75t_R + PLACED ( 34128 810 ) FS ;
    - west_7 BUFx2_ASAP7_75t_R + PLACED ( 1512 810 ) FS ;
    - east_7 BUFx2_ASAP7_75t_R + PLACED ( 33804 810 ) FS ;
    - west_8 BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - east_8 BUFx2_ASAP7_75t_R + PLACED ( 34776 1080 ) N ;
    - west_9 BUFx2_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - east_9 BUFx2_ASAP7_75t_R + PLACED ( 34452 1080 ) N ;
    - west_10 BUFx2_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - east_10 BUFx2_ASAP7_75t_R + PLACED ( 34128 1080 ) N ;
    - west_11 BUFx2_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - east_11 BUFx2_ASAP7_75t_R + PLACED ( 33804 1080 ) N ;
    - west_12 BUFx2_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - east_12 BUFx2_ASAP7_75t_R + PLACED ( 34776 1350 ) FS ;
    - west_13 BUFx2_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - east_13 BUFx2_ASAP7_75t_R + PLACED ( 34452 1350 ) FS ;
    - west_14 BUFx2_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - east_14 BUFx2_ASAP7_75t_R + PLACED ( 34128 1350 ) FS ;
    - west_15 BUFx2_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - east_15 BUFx2_ASAP7_75t_R + PLACED ( 33804 1350 ) FS ;
    - west_16 BUFx2_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - east_16 BUFx2_ASAP7_75t_R + PLACED ( 34776 1620 ) N ;
    - west_17 BUFx2_ASAP7_75t_R + PLACED ( 864 1620 ) N ;
    - east_17 BUFx2_ASAP7_75t_R + PLACED ( 34452 1620 ) N ;
    - west_18 BUFx2_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - east_18 BUFx2_ASAP7_75t_R + PLACED ( 34128 1620 ) N ;
    - west_19 BUFx2_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - east_19 BUFx2_ASAP7_75t_R + PLACED ( 33804 1620 ) N ;
    - west_20 BUFx2_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
    - east_20 BUFx2_ASAP7_75t_R + PLACED ( 34776 1890 ) FS ;
    - west_21 BUFx2_ASAP7_75t_R + PLACED ( 864 1890 ) FS ;
    - east_21 BUFx2_ASAP7_75t_R + PLACED ( 34452 1890 ) FS ;
    - west_22 BUFx2_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - east_22 BUFx2_ASAP7_75t_R + PLACED ( 34128 1890 ) FS ;
    - west_23 BUFx2_ASAP7_75t_R + PLACED ( 1512 1890 ) FS ;
    - east_23 BUFx2_ASAP7_75t_R + PLACED ( 33804 1890 ) FS ;
    - west_24 BUFx2_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - east_24 BUFx2_ASAP7_75t_R + PLACED ( 34776 2160 ) N ;
    - west_25 BUFx2_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - east_25 BUFx2_ASAP7_75t_R + PLACED ( 34452 2160 ) N ;
    - west_26 BUFx2_ASAP7_75t_R + PLACED ( 1188 2160 ) N ;
    - east_26 BUFx2_ASAP7_75t_R + PLACED ( 34128 2160 ) N ;
    - west_27 BUFx2_ASAP7_75t_R + PLACED ( 1512 2160 ) N ;
    - east_27 BUFx2_ASAP7_75t_R + PLACED ( 33804 2160 ) N ;
    - west_28 BUFx2_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
    - east_28 BUFx2_ASAP7_75t_R + PLACED ( 34776 2430 ) FS ;
    - west_29 BUFx2_ASAP7_75t_R + PLACED ( 864 2430 ) FS ;
    - east_29 BUFx2_ASAP7_75t_R + PLACED ( 34452 2430 ) FS ;
    - west_30 BUFx2_ASAP7_75t_R + PLACED ( 1188 2430 ) FS ;
    - east_30 BUFx2_ASAP7_75t_R + PLACED ( 34128 2430 ) FS ;
    - west_31 BUFx2_ASAP7_75t_R + PLACED ( 1512 2430 ) FS ;
    - east_31 BUFx2_ASAP7_75t_R + PLACED ( 33804 2430 ) FS ;
    - west_32 BUFx2_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - east_32 BUFx2_ASAP7_75t_R + PLACED ( 34776 2700 ) N ;
    - west_33 BUFx2_ASAP7_75t_R + PLACED ( 864 2700 ) N ;
    - east_33 BUFx2_ASAP7_75t_R + PLACED ( 34452 2700 ) N ;
    - west_34 BUFx2_ASAP7_75t_R + PLACED ( 1188 2700 ) N ;
    - east_34 BUFx2_ASAP7_75t_R + PLACED ( 34128 2700 ) N ;
    - west_35 BUFx2_ASAP7_75t_R + PLACED ( 1512 2700 ) N ;
    - east_35 BUFx2_ASAP7_75t_R + PLACED ( 33804 2700 ) N ;
    - west_36 BUFx2_ASAP7_75t_R + PLACED ( 540 2970 ) FS ;
    - east_36 BUFx2_ASAP7_75t_R + PLACED ( 34776 2970 ) FS ;
    - west_37 BUFx2_ASAP7_75t_R + PLACED ( 864 2970 ) FS ;
    - east_37 BUFx2_ASAP7_75t_R + PLACED ( 34452 2970 ) FS ;
    - west_38 BUFx2_ASAP7_75t_R + PLACED ( 1188 2970 ) FS ;
    - east_38 BUFx2_ASAP7_75t_R + PLACED ( 34128 2970 ) FS ;
    - west_39 BUFx2_ASAP7_75t_R + PLACED ( 1512 2970 ) FS ;
    - east_39 BUFx2_ASAP7_75t_R + PLACED ( 33804 2970 ) FS ;
    - west_40 BUFx2_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - east_40 BUFx2_ASAP7_75t_R + PLACED ( 34776 3240 ) N ;
    - west_41 BUFx2_ASAP7_75t_R + PLACED ( 864 3240 ) N ;
    - east_41 BUFx2_ASAP7_75t_R + PLACED ( 34452 3240 ) N ;
    - west_42 BUFx2_ASAP7_75t_R + PLACED ( 1188 3240 ) N ;
    - east_42 BUFx2_ASAP7_75t_R + PLACED ( 34128 3240 ) N ;
    - west_43 BUFx2_ASAP7_75t_R + PLACED ( 1512 3240 ) N ;
    - east_43 BUFx2_ASAP7_75t_R + PLACED ( 33804 3240 ) N ;
    - west_44 BUFx2_ASAP7_75t_R + PLACED ( 540 3510 ) FS ;
    - east_44 BUFx2_ASAP7_75t_R + PLACED ( 34776 3510 ) FS ;
    - west_45 BUFx2_ASAP7_75t_R + PLACED ( 864 3510 ) FS ;
    - east_45 BUFx2_ASAP7_75t_R + PLACED ( 34452 3510 ) FS ;
    - west_46 BUFx2_ASAP7_75t_R + PLACED ( 1188 3510 ) FS ;
    - east_46 BUFx2_ASAP7_75t_R + PLACED ( 34128 3510 ) FS ;
    - west_47 BUFx2_ASAP7_75t_R + PLACED ( 1512 3510 ) FS ;
    - east_47 BUFx2_ASAP7_75t_R + PLACED ( 33804 3510 ) FS ;
    - west_48 BUFx2_ASAP7_75t_R + PLACED ( 540 3780 ) N ;
    - east_48 BUFx2_ASAP7_75t_R + PLACED ( 34776 3780 ) N ;
    - west_49 BUFx2_ASAP7_75t_R + PLACED ( 864 3780 ) N ;
    - east_49 BUFx2_ASAP7_75t_R + PLACED ( 34452 3780 ) N ;
    - west_50 BUFx2_ASAP7_75t_R + PLACED ( 1188 3780 ) N ;
    - east_50 BUFx2_ASAP7_75t_R + PLACED ( 34128 3780 ) N ;
    - west_51 BUFx2_ASAP7_75t_R + PLACED ( 1512 3780 ) N ;
    - east_51 BUFx2_ASAP7_75t_R + PLACED ( 33804 3780 ) N ;
    - west_52 BUFx2_ASAP7_75t_R + PLACED ( 540 4050 ) FS ;
    - east_52 BUFx2_ASAP7_75t_R + PLACED ( 34776 4050 ) FS ;
    - west_53 BUFx2_ASAP7_75t_R + PLACED ( 864 4050 ) FS ;
    - east_53 BUFx2_ASAP7_75t_R + PLACED ( 34452 4050 ) FS ;
    - west_54 BUFx2_ASAP7_75t_R + PLACED ( 1188 4050 ) FS ;
    - east_54 BUFx2_ASAP7_75t_R + PLACED ( 34128 4050 ) FS ;
    - west_55 BUFx2_ASAP7_75t_R + PLACED ( 1512 4050 ) FS ;
    - east_55 BUFx2_ASAP7_75t_R + PLACED ( 33804 4050 ) FS ;
    - west_56 BUFx2_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
    - east_56 BUFx2_ASAP7_75t_R + PLACED ( 34776 4320 ) N ;
    - west_57 BUFx2_ASAP7_75t_R + PLACED ( 864 4320 ) N ;
    - east_57 BUFx2_ASAP7_75t_R + PLACED ( 34452 4320 ) N ;
    - west_58 BUFx2_ASAP7_75t_R + PLACED ( 1188 4320 ) N ;
    - east_58 BUFx2_ASAP7_75t_R + PLACED ( 34128 4320 ) N ;
    - west_59 BUFx2_ASAP7_75t_R + PLACED ( 1512 4320 ) N ;
    - east_59 BUFx2_ASAP7_75t_R + PLACED ( 33804 4320 ) N ;
    - west_60 BUFx2_ASAP7_75t_R + PLACED ( 540 4590 ) FS ;
    - east_60 BUFx2_ASAP7_75t_R + PLACED ( 34776 4590 ) FS ;
    - west_61 BUFx2_ASAP7_75t_R + PLACED ( 864 4590 ) FS ;
    - east_61 BUFx2_ASAP7_75t_R + PLACED ( 34452 4590 ) FS ;
    - west_62 BUFx2_ASAP7_75t_R + PLACED ( 1188 4590 ) FS ;
    - east_62 BUFx2_ASAP7_75t_R + PLACED ( 34128 4590 ) FS ;
    - west_63 BUFx2_ASAP7_75t_R + PLACED ( 1512 4590 ) FS ;
    - east_63 BUFx2_ASAP7_75t_R + PLACED ( 33804 4590 ) FS ;
    - west_64 BUFx2_ASAP7_75t_R + PLACED ( 540 4860 ) N ;
    - east_64 BUFx2_ASAP7_75t_R + PLACED ( 34776 4860 ) N ;
    - west_65 BUFx2_ASAP7_75t_R + PLACED ( 864 4860 ) N ;
    - east_65 BUFx2_ASAP7_75t_R + PLACED ( 34452 4860 ) N ;
    - west_66 BUFx2_ASAP7_75t_R + PLACED ( 1188 4860 ) N ;
    - east_66 BUFx2_ASAP7_75t_R + PLACED ( 34128 4860 ) N ;
    - west_67 BUFx2_ASAP7_75t_R + PLACED ( 1512 4860 ) N ;
    - east_67 BUFx2_ASAP7_75t_R + PLACED ( 33804 4860 ) N ;
    - west_68 BUFx2_ASAP7_75t_R + PLACED ( 540 5130 ) FS ;
    - east_68 BUFx2_ASAP7_75t_R + PLACED ( 34776 5130 ) FS ;
    - west_69 BUFx2_ASAP7_75t_R + PLACED ( 864 5130 ) FS ;
    - east_69 BUFx2_ASAP7_75t_R + PLACED ( 34452 5130 ) FS ;
    - west_70 BUFx2_ASAP7_75t_R + PLACED ( 1188 5130 ) FS ;
    - east_70 BUFx2_ASAP7_75t_R + PLACED ( 34128 5130 ) FS ;
    - west_71 BUFx2_ASAP7_75t_R + PLACED ( 1512 5130 ) FS ;
    - east_71 BUFx2_ASAP7_75t_R + PLACED ( 33804 5130 ) FS ;
    - west_72 BUFx2_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
    - east_72 BUFx2_ASAP7_75t_R + PLACED ( 34776 5400 ) N ;
    - west_73 BUFx2_ASAP7_75t_R + PLACED ( 864 5400 ) N ;
    - east_73 BUFx2_ASAP7_75t_R + PLACED ( 34452 5400 ) N ;
    - west_74 BUFx2_ASAP7_75t_R + PLACED ( 1188 5400 ) N ;
    - east_74 BUFx2_ASAP7_75t_R + PLACED ( 34128 5400 ) N ;
    - west_75 BUFx2_ASAP7_75t_R + PLACED ( 1512 5400 ) N ;
    - east_75 BUFx2_ASAP7_75t_R + PLACED ( 33804 5400 ) N ;
    - west_76 BUFx2_ASAP7_75t_R + PLACED ( 540 5670 ) FS ;
    - east_76 BUFx2_ASAP7_75t_R + PLACED ( 34776 5670 ) FS ;
    - west_77 BUFx2_ASAP7_75t_R + PLACED ( 864 5670 ) FS ;
    - east_77 BUFx2_ASAP7_75t_R + PLACED ( 34452 5670 ) FS ;
    - west_78 BUFx2_ASAP7_75t_R + PLACED ( 1188 5670 ) FS ;
    - east_78 BUFx2_ASAP7_75t_R + PLACED ( 34128 5670 ) FS ;
    - west_79 BUFx2_ASAP7_75t_R + PLACED ( 1512 5670 ) FS ;
    - east_79 BUFx2_ASAP7_75t_R + PLACED ( 33804 5670 ) FS ;
    - west_80 BUFx2_ASAP7_75t_R + PLACED ( 540 5940 ) N ;
    - east_80 BUFx2_ASAP7_75t_R + PLACED ( 34776 5940 ) N ;
    - west_81 BUFx2_ASAP7_75t_R + PLACED ( 864 5940 ) N ;
    - east_81 BUFx2_ASAP7_75t_R + PLACED ( 34452 5940 ) N ;
    - west_82 BUFx2_ASAP7_75t_R + PLACED ( 1188 5940 ) N ;
    - east_82 BUFx2_ASAP7_75t_R + PLACED ( 34128 5940 ) N ;
    - west_83 BUFx2_ASAP7_75t_R + PLACED ( 1512 5940 ) N ;
    - east_83 BUFx2_ASAP7_75t_R + PLACED ( 33804 5940 ) N ;
    - west_84 BUFx2_ASAP7_75t_R + PLACED ( 540 6210 ) FS ;
    - east_84 BUFx2_ASAP7_75t_R + PLACED ( 34776 6210 ) FS ;
    - west_85 BUFx2_ASAP7_75t_R + PLACED ( 864 6210 ) FS ;
    - east_85 BUFx2_ASAP7_75t_R + PLACED ( 34452 6210 ) FS ;
    - west_86 BUFx2_ASAP7_75t_R + PLACED ( 1188 6210 ) FS ;
    - east_86 BUFx2_ASAP7_75t_R + PLACED ( 34128 6210 ) FS ;
    - west_87 BUFx2_ASAP7_75t_R + PLACED ( 1512 6210 ) FS ;
    - east_87 BUFx2_ASAP7_75t_R + PLACED ( 33804 6210 ) FS ;
    - west_88 BUFx2_ASAP7_75t_R + PLACED ( 540 6480 ) N ;
    - east_88 BUFx2_ASAP7_75t_R + PLACED ( 34776 6480 ) N ;
    - west_89 BUFx2_ASAP7_75t_R + PLACED ( 864 6480 ) N ;
    - east_89 BUFx2_ASAP7_75t_R + PLACED ( 34452 6480 ) N ;
    - west_90 BUFx2_ASAP7_75t_R + PLACED ( 1188 6480 ) N ;
    - east_90 BUFx2_ASAP7_75t_R + PLACED ( 34128 6480 ) N ;
    - west_91 BUFx2_ASAP7_75t_R + PLACED ( 1512 6480 ) N ;
    - east_91 BUFx2_ASAP7_75t_R + PLACED ( 33804 6480 ) N ;
    - west_92 BUFx2_ASAP7_75t_R + PLACED ( 540 6750 ) FS ;
    - east_92 BUFx2_ASAP7_75t_R + PLACED ( 34776 6750 ) FS ;
    - west_93 BUFx2_ASAP7_75t_R + PLACED ( 864 6750 ) FS ;
    - east_93 BUFx2_ASAP7_75t_R + PLACED ( 34452 6750 ) FS ;
    - west_94 BUFx2_ASAP7_75t_R + PLACED ( 1188 6750 ) FS ;
    - east_94 BUFx2_ASAP7_75t_R + PLACED ( 34128 6750 ) FS ;
    - west_95 BUFx2_ASAP7_75t_R + PLACED ( 1512 6750 ) FS ;
    - east_95 BUFx2_ASAP7_75t_R + PLACED ( 33804 6750 ) FS ;
    - west_96 BUFx2_ASAP7_75t_R + PLACED ( 540 7020 ) N ;
    - east_96 BUFx2_ASAP7_75t_R + PLACED ( 34776 7020 ) N ;
    - west_97 BUFx2_ASAP7_75t_R + PLACED ( 864 7020 ) N ;
    - east_97 BUFx2_ASAP7_75t_R + PLACED ( 34452 7020 ) N ;
    - west_98 BUFx2_ASAP7_75t_R + PLACED ( 1188 7020 ) N ;
    - east_98 BUFx2_ASAP7_75t_R + PLACED ( 34128 7020 ) N ;
    - west_99 BUFx2_ASAP7_75t_R + PLACED ( 1512 7020 ) N ;
    - east_99 BUFx2_ASAP7_75t_R + PLACED ( 33804 7020 ) N ;
    - west_100 BUFx2_ASAP7_75t_R + PLACED ( 540 7290 ) FS ;
    - east_100 BUFx2_ASAP7_75t_R + PLACED ( 34776 7290 ) FS ;
    - west_101 BUFx2_ASAP7_75t_R + PLACED ( 864 7290 ) FS ;
    - east_101 BUFx2_ASAP7_75t_R + PLACED ( 34452 7290 ) FS ;
    - west_102 BUFx2_ASAP7_75t_R + PLACED ( 1188 7290 ) FS ;
    - east_102 BUFx2_ASAP7_75t_R + PLACED ( 34128 7290 ) FS ;
    - west_103 BUFx2_ASAP7_75t_R + PLACED ( 1512 7290 ) FS ;
    - east_103 BUFx2_ASAP7_75t_R + PLACED ( 33804 7290 ) FS ;
    - west_104 BUFx2_ASAP7_75t_R + PLACED ( 540 7560 ) N ;
    - east_104 BUFx2_ASAP7_75t_R + PLACED ( 34776 7560 ) N ;
    - west_105 BUFx2_ASAP7_75t_R + PLACED ( 864 7560 ) N ;
    - east_105 BUFx2_ASAP7_75t_R + PLACED ( 34452 7560 ) N ;
    - west_106 BUFx2_ASAP7_75t_R + PLACED ( 1188 7560 ) N ;
    - east_106 BUFx2_ASAP7_75t_R + PLACED ( 34128 7560 ) N ;
    - west_107 BUFx2_ASAP7_75t_R + PLACED ( 1512 7560 ) N ;
    - east_107 BUFx2_ASAP7_75t_R + PLACED ( 33804 7560 ) N ;
    - west_108 BUFx2_ASAP7_75t_R + PLACED ( 540 7830 ) FS ;
    - east_108 BUFx2_ASAP7_75t_R + PLACED ( 34776 7830 ) FS ;
    - west_109 BUFx2_ASAP7_75t_R + PLACED ( 864 7830 ) FS ;
    - east_109 BUFx2_ASAP7_75t_R + PLACED ( 34452 7830 ) FS ;
    - west_110 BUFx2_ASAP7_75t_R + PLACED ( 1188 7830 ) FS ;
    - east_110 BUFx2_ASAP7_75t_R + PLACED ( 34128 7830 ) FS ;
    - west_111 BUFx2_ASAP7_75t_R + PLACED ( 1512 7830 ) FS ;
    - east_111 BUFx2_ASAP7_75t_R + PLACED ( 33804 7830 ) FS ;
    - west_112 BUFx2_ASAP7_75t_R + PLACED ( 540 8100 ) N ;
    - east_112 BUFx2_ASAP7_75t_R + PLACED ( 34776 8100 ) N ;
    - west_113 BUFx2_ASAP7_75t_R + PLACED ( 864 8100 ) N ;
    - east_113 BUFx2_ASAP7_75t_R + PLACED ( 34452 8100 ) N ;
    - west_114 BUFx2_ASAP7_75t_R + PLACED ( 1188 8100 ) N ;
    - east_114 BUFx2_ASAP7_75t_R + PLACED ( 34128 8100 ) N ;
    - west_115 BUFx2_ASAP7_75t_R + PLACED ( 1512 8100 ) N ;
    - east_115 BUFx2_ASAP7_75t_R + PLACED ( 33804 8100 ) N ;
    - west_116 BUFx2_ASAP7_75t_R + PLACED ( 540 8370 ) FS ;
    - east_116 BUFx2_ASAP7_75t_R + PLACED ( 34776 8370 ) FS ;
    - west_117 BUFx2_ASAP7_75t_R + PLACED ( 864 8370 ) FS ;
    - east_117 BUFx2_ASAP7_75t_R + PLACED ( 34452 8370 ) FS ;
    - west_118 BUFx2_ASAP7_75t_R + PLACED ( 1188 8370 ) FS ;
    - east_118 BUFx2_ASAP7_75t_R + PLACED ( 34128 8370 ) FS ;
    - west_119 BUFx2_ASAP7_75t_R + PLACED ( 1512 8370 ) FS ;
    - east_119 BUFx2_ASAP7_75t_R + PLACED ( 33804 8370 ) FS ;
    - west_120 BUFx2_ASAP7_75t_R + PLACED ( 540 8640 ) N ;
    - east_120 BUFx2_ASAP7_75t_R + PLACED ( 34776 8640 ) N ;
    - west_121 BUFx2_ASAP7_75t_R + PLACED ( 864 8640 ) N ;
    - east_121 BUFx2_ASAP7_75t_R + PLACED ( 34452 8640 ) N ;
    - west_122 BUFx2_ASAP7_75t_R + PLACED ( 1188 8640 ) N ;
    - east_122 BUFx2_ASAP7_75t_R + PLACED ( 34128 8640 ) N ;
    - west_123 BUFx2_ASAP7_75t_R + PLACED ( 1512 8640 ) N ;
    - east_123 BUFx2_ASAP7_75t_R + PLACED ( 33804 8640 ) N ;
    - west_124 BUFx2_ASAP7_75t_R + PLACED ( 540 8910 ) FS ;
    - east_124 BUFx2_ASAP7_75t_R + PLACED ( 34776 8910 ) FS ;
    - west_125 BUFx2_ASAP7_75t_R + PLACED ( 864 8910 ) FS ;
    - east_125 BUFx2_ASAP7_75t_R + PLACED ( 34452 8910 ) FS ;
    - west_126 BUFx2_ASAP7_75t_R + PLACED ( 1188 8910 ) FS ;
    - east_126 BUFx2_ASAP7_75t_R + PLACED ( 34128 8910 ) FS ;
    - west_127 BUFx2_ASAP7_75t_R + PLACED ( 1512 8910 ) FS ;
    - east_127 BUFx2_ASAP7_75t_R + PLACED ( 33804 8910 ) FS ;
    - west_128 BUFx2_ASAP7_75t_R + PLACED ( 540 9180 ) N ;
    - east_128 BUFx2_ASAP7_75t_R + PLACED ( 34776 9180 ) N ;
    - west_129 BUFx2_ASAP7_75t_R + PLACED ( 864 9180 ) N ;
    - east_129 BUFx2_ASAP7_75t_R + PLACED ( 34452 9180 ) N ;
    - west_130 BUFx2_ASAP7_75t_R + PLACED ( 1188 9180 ) N ;
    - east_130 BUFx2_ASAP7_75t_R + PLACED ( 34128 9180 ) N ;
    - west_131 BUFx2_ASAP7_75t_R + PLACED ( 1512 9180 ) N ;
    - east_131 BUFx2_ASAP7_75t_R + PLACED ( 33804 9180 ) N ;
    - west_132 BUFx2_ASAP7_75t_R + PLACED ( 540 9450 ) FS ;
    - east_132 BUFx2_ASAP7_75t_R + PLACED ( 34776 9450 ) FS ;
    - west_133 BUFx2_ASAP7_75t_R + PLACED ( 864 9450 ) FS ;
    - east_133 BUFx2_ASAP7_75t_R + PLACED ( 34452 9450 ) FS ;
    - west_134 BUFx2_ASAP7_75t_R + PLACED ( 1188 9450 ) FS ;
    - east_134 BUFx2_ASAP7_75t_R + PLACED ( 34128 9450 ) FS ;
    - west_135 BUFx2_ASAP7_75t_R + PLACED ( 1512 9450 ) FS ;
    - east_135 BUFx2_ASAP7_75t_R + PLACED ( 33804 9450 ) FS ;
    - west_136 BUFx2_ASAP7_75t_R + PLACED ( 540 9720 ) N ;
    - east_136 BUFx2_ASAP7_75t_R + PLACED ( 34776 9720 ) N ;
    - west_137 BUFx2_ASAP7_75t_R + PLACED ( 864 9720 ) N ;
    - east_137 BUFx2_ASAP7_75t_R + PLACED ( 34452 9720 ) N ;
    - west_138 BUFx2_ASAP7_75t_R + PLACED ( 1188 9720 ) N ;
    - east_138 BUFx2_ASAP7_75t_R + PLACED ( 34128 9720 ) N ;
    - west_139 BUFx2_ASAP7_75t_R + PLACED ( 1512 9720 ) N ;
    - east_139 BUFx2_ASAP7_75t_R + PLACED ( 33804 9720 ) N ;
    - west_140 BUFx2_ASAP7_75t_R + PLACED ( 540 9990 ) FS ;
    - east_140 BUFx2_ASAP7_75t_R + PLACED ( 34776 9990 ) FS ;
    - west_141 BUFx2_ASAP7_75t_R + PLACED ( 864 9990 ) FS ;
    - east_141 BUFx2_ASAP7_75t_R + PLACED ( 34452 9990 ) FS ;
    - west_142 BUFx2_ASAP7_75t_R + PLACED ( 1188 9990 ) FS ;
    - east_142 BUFx2_ASAP7_75t_R + PLACED ( 34128 9990 ) FS ;
    - west_143 BUFx2_ASAP7_75t_R + PLACED ( 1512 9990 ) FS ;
    - east_143 BUFx2_ASAP7_75t_R + PLACED ( 33804 9990 ) FS ;
    - west_144 BUFx2_ASAP7_75t_R + PLACED ( 540 10260 ) N ;
    - east_144 BUFx2_ASAP7_75t_R + PLACED ( 34776 10260 ) N ;
    - west_145 BUFx2_ASAP7_75t_R + PLACED ( 864 10260 ) N ;
    - east_145 BUFx2_ASAP7_75t_R + PLACED ( 34452 10260 ) N ;
    - west_146 BUFx2_ASAP7_75t_R + PLACED ( 1188 10260 ) N ;
    - east_146 BUFx2_ASAP7_75t_R + PLACED ( 34128 10260 ) N ;
    - west_147 BUFx2_ASAP7_75t_R + PLACED ( 1512 10260 ) N ;
    - east_147 BUFx2_ASAP7_75t_R + PLACED ( 33804 10260 ) N ;
    - west_148 BUFx2_ASAP7_75t_R + PLACED ( 540 10530 ) FS ;
    - east_148 BUFx2_ASAP7_75t_R + PLACED ( 34776 10530 ) FS ;
    - west_149 BUFx2_ASAP7_75t_R + PLACED ( 864 10530 ) FS ;
    - east_149 BUFx2_ASAP7_75t_R + PLACED ( 34452 10530 ) FS ;
    - west_150 BUFx2_ASAP7_75t_R + PLACED ( 1188 10530 ) FS ;
    - east_150 BUFx2_ASAP7_75t_R + PLACED ( 34128 10530 ) FS ;
    - west_151 BUFx2_ASAP7_75t_R + PLACED ( 1512 10530 ) FS ;
    - east_151 BUFx2_ASAP7_75t_R + PLACED ( 33804 10530 ) FS ;
    - west_152 BUFx2_ASAP7_75t_R + PLACED ( 540 10800 ) N ;
    - east_152 BUFx2_ASAP7_75t_R + PLACED ( 34776 10800 ) N ;
    - west_153 BUFx2_ASAP7_75t_R + PLACED ( 864 10800 ) N ;
    - east_153 BUFx2_ASAP7_75t_R + PLACED ( 34452 10800 ) N ;
    - west_154 BUFx2_ASAP7_75t_R + PLACED ( 1188 10800 ) N ;
    - east_154 BUFx2_ASAP7_75t_R + PLACED ( 34128 10800 ) N ;
    - west_155 BUFx2_ASAP7_75t_R + PLACED ( 1512 10800 ) N ;
    - east_155 BUFx2_ASAP7_75t_R + PLACED ( 33804 10800 ) N ;
    - west_156 BUFx2_ASAP7_75t_R + PLACED ( 540 11070 ) FS ;
    - east_156 BUFx2_ASAP7_75t_R + PLACED ( 34776 11070 ) FS ;
    - west_157 BUFx2_ASAP7_75t_R + PLACED ( 864 11070 ) FS ;
    - east_157 BUFx2_ASAP7_75t_R + PLACED ( 34452 11070 ) FS ;
    - west_158 BUFx2_ASAP7_75t_R + PLACED ( 1188 11070 ) FS ;
    - east_158 BUFx2_ASAP7_75t_R + PLACED ( 34128 11070 ) FS ;
    - west_159 BUFx2_ASAP7_75t_R + PLACED ( 1512 11070 ) FS ;
    - east_159 BUFx2_ASAP7_75t_R + PLACED ( 33804 11070 ) FS ;
    - west_160 BUFx2_ASAP7_75t_R + PLACED ( 540 11340 ) N ;
    - east_160 BUFx2_ASAP7_75t_R + PLACED ( 34776 11340 ) N ;
    - west_161 BUFx2_ASAP7_75t_R + PLACED ( 864 11340 ) N ;
    - east_161 BUFx2_ASAP7_75t_R + PLACED ( 34452 11340 ) N ;
    - west_162 BUFx2_ASAP7_75t_R + PLACED ( 1188 11340 ) N ;
    - east_162 BUFx2_ASAP7_75t_R + PLACED ( 34128 11340 ) N ;
    - west_163 BUFx2_ASAP7_75t_R + PLACED ( 1512 11340 ) N ;
    - east_163 BUFx2_ASAP7_75t_R + PLACED ( 33804 11340 ) N ;
    - west_164 BUFx2_ASAP7_75t_R + PLACED ( 540 11610 ) FS ;
    - east_164 BUFx2_ASAP7_75t_R + PLACED ( 34776 11610 ) FS ;
    - west_165 BUFx2_ASAP7_75t_R + PLACED ( 864 11610 ) FS ;
    - east_165 BUFx2_ASAP7_75t_R + PLACED ( 34452 11610 ) FS ;
    - west_166 BUFx2_ASAP7_75t_R + PLACED ( 1188 11610 ) FS ;
    - east_166 BUFx2_ASAP7_75t_R + PLACED ( 34128 11610 ) FS ;
    - west_167 BUFx2_ASAP7_75t_R + PLACED ( 1512 11610 ) FS ;
    - east_167 BUFx2_ASAP7_75t_R + PLACED ( 33804 11610 ) FS ;
    - west_168 BUFx2_ASAP7_75t_R + PLACED ( 540 11880 ) N ;
    - east_168 BUFx2_ASAP7_75t_R + PLACED ( 34776 11880 ) N ;
    - west_169 BUFx2_ASAP7_75t_R + PLACED ( 864 11880 ) N ;
    - east_169 BUFx2_ASAP7_75t_R + PLACED ( 34452 11880 ) N ;
    - west_170 BUFx2_ASAP7_75t_R + PLACED ( 1188 11880 ) N ;
    - east_170 BUFx2_ASAP7_75t_R + PLACED ( 34128 11880 ) N ;
    - west_171 BUFx2_ASAP7_75t_R + PLACED ( 1512 11880 ) N ;
    - east_171 BUFx2_ASAP7_75t_R + PLACED ( 33804 11880 ) N ;
    - west_172 BUFx2_ASAP7_75t_R + PLACED ( 540 12150 ) FS ;
    - east_172 BUFx2_ASAP7_75t_R + PLACED ( 34776 12150 ) FS ;
    - west_173 BUFx2_ASAP7_75t_R + PLACED ( 864 12150 ) FS ;
    - east_173 BUFx2_ASAP7_75t_R + PLACED ( 34452 12150 ) FS ;
    - west_174 BUFx2_ASAP7_75t_R + PLACED ( 1188 12150 ) FS ;
    - east_174 BUFx2_ASAP7_75t_R + PLACED ( 34128 12150 ) FS ;
    - west_175 BUFx2_ASAP7_75t_R + PLACED ( 1512 12150 ) FS ;
    - east_175 BUFx2_ASAP7_75t_R + PLACED ( 33804 12150 ) FS ;
    - west_176 BUFx2_ASAP7_75t_R + PLACED ( 540 12420 ) N ;
    - east_176 BUFx2_ASAP7_75t_R + PLACED ( 34776 12420 ) N ;
    - west_177 BUFx2_ASAP7_75t_R + PLACED ( 864 12420 ) N ;
    - east_177 BUFx2_ASAP7_75t_R + PLACED ( 34452 12420 ) N ;
    - west_178 BUFx2_ASAP7_75t_R + PLACED ( 1188 12420 ) N ;
    - east_178 BUFx2_ASAP7_75t_R + PLACED ( 34128 12420 ) N ;
    - west_179 BUFx2_ASAP7_75t_R + PLACED ( 1512 12420 ) N ;
    - east_179 BUFx2_ASAP7_75t_R + PLACED ( 33804 12420 ) N ;
    - west_180 BUFx2_ASAP7_75t_R + PLACED ( 540 12690 ) FS ;
    - east_180 BUFx2_ASAP7_75t_R + PLACED ( 34776 12690 ) FS ;
    - west_181 BUFx2_ASAP7_75t_R + PLACED ( 864 12690 ) FS ;
    - east_181 BUFx2_ASAP7_75t_R + PLACED ( 34452 12690 ) FS ;
    - west_182 BUFx2_ASAP7_75t_R + PLACED ( 1188 12690 ) FS ;
    - east_182 BUFx2_ASAP7_75t_R + PLACED ( 34128 12690 ) FS ;
    - west_183 BUFx2_ASAP7_75t_R + PLACED ( 1512 12690 ) FS ;
    - east_183 BUFx2_ASAP7_75t_R + PLACED ( 33804 12690 ) FS ;
    - west_184 BUFx2_ASAP7_75t_R + PLACED ( 540 12960 ) N ;
    - east_184 BUFx2_ASAP7_75t_R + PLACED ( 34776 12960 ) N ;
    - west_185 BUFx2_ASAP7_75t_R + PLACED ( 864 12960 ) N ;
    - east_185 BUFx2_ASAP7_75t_R + PLACED ( 34452 12960 ) N ;
    - west_186 BUFx2_ASAP7_75t_R + PLACED ( 1188 12960 ) N ;
    - east_186 BUFx2_ASAP7_75t_R + PLACED ( 34128 12960 ) N ;
    - west_187 BUFx2_ASAP7_75t_R + PLACED ( 1512 12960 ) N ;
    - east_187 BUFx2_ASAP7_75t_R + PLACED ( 33804 12960 ) N ;
    - west_188 BUFx2_ASAP7_75t_R + PLACED ( 540 13230 ) FS ;
    - east_188 BUFx2_ASAP7_75t_R + PLACED ( 34776 13230 ) FS ;
    - west_189 BUFx2_ASAP7_75t_R + PLACED ( 864 13230 ) FS ;
    - east_189 BUFx2_ASAP7_75t_R + PLACED ( 34452 13230 ) FS ;
    - west_190 BUFx2_ASAP7_75t_R + PLACED ( 1188 13230 ) FS ;
    - east_190 BUFx2_ASAP7_75t_R + PLACED ( 34128 13230 ) FS ;
    - west_191 BUFx2_ASAP7_75t_R + PLACED ( 1512 13230 ) FS ;
    - east_191 BUFx2_ASAP7_75t_R + PLACED ( 33804 13230 ) FS ;
    - west_192 BUFx2_ASAP7_75t_R + PLACED ( 540 13500 ) N ;
    - east_192 BUFx2_ASAP7_75t_R + PLACED ( 34776 13500 ) N ;
    - west_193 BUFx2_ASAP7_75t_R + PLACED ( 864 13500 ) N ;
    - east_193 BUFx2_ASAP7_75t_R + PLACED ( 34452 13500 ) N ;
    - west_194 BUFx2_ASAP7_75t_R + PLACED ( 1188 13500 ) N ;
    - east_194 BUFx2_ASAP7_75t_R + PLACED ( 34128 13500 ) N ;
    - west_195 BUFx2_ASAP7_75t_R + PLACED ( 1512 13500 ) N ;
    - east_195 BUFx2_ASAP7_75t_R + PLACED ( 33804 13500 ) N ;
    - west_196 BUFx2_ASAP7_75t_R + PLACED ( 540 13770 ) FS ;
    - east_196 BUFx2_ASAP7_75t_R + PLACED ( 34776 13770 ) FS ;
    - west_197 BUFx2_ASAP7_75t_R + PLACED ( 864 13770 ) FS ;
    - east_197 BUFx2_ASAP7_75t_R + PLACED ( 34452 13770 ) FS ;
    - west_198 BUFx2_ASAP7_75t_R + PLACED ( 1188 13770 ) FS ;
    - east_198 BUFx2_ASAP7_75t_R + PLACED ( 34128 13770 ) FS ;
    - west_199 BUFx2_ASAP7_75t_R + PLACED ( 1512 13770 ) FS ;
    - east_199 BUFx2_ASAP7_75t_R + PLACED ( 33804 13770 ) FS ;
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
NETS 200 ;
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
    - link_120 ( west_120 Y ) ( east_120 A ) + USE SIGNAL ;
    - link_121 ( west_121 Y ) ( east_121 A ) + USE SIGNAL ;
    - link_122 ( west_122 Y ) ( east_122 A ) + USE SIGNAL ;
    - link_123 ( west_123 Y ) ( east_123 A ) + USE SIGNAL ;
    - link_124 ( west_124 Y ) ( east_124 A ) + USE SIGNAL ;
    - link_125 ( west_125 Y ) ( east_125 A ) + USE SIGNAL ;
    - link_126 ( west_126 Y ) ( east_126 A ) + USE SIGNAL ;
    - link_127 ( west_127 Y ) ( east_127 A ) + USE SIGNAL ;
    - link_128 ( west_128 Y ) ( east_128 A ) + USE SIGNAL ;
    - link_129 ( west_129 Y ) ( east_129 A ) + USE SIGNAL ;
    - link_130 ( west_130 Y ) ( east_130 A ) + USE SIGNAL ;
    - link_131 ( west_131 Y ) ( east_131 A ) + USE SIGNAL ;
    - link_132 ( west_132 Y ) ( east_132 A ) + USE SIGNAL ;
    - link_133 ( west_133 Y ) ( east_133 A ) + USE SIGNAL ;
    - link_134 ( west_134 Y ) ( east_134 A ) + USE SIGNAL ;
    - link_135 ( west_135 Y ) ( east_135 A ) + USE SIGNAL ;
    - link_136 ( west_136 Y ) ( east_136 A ) + USE SIGNAL ;
    - link_137 ( west_137 Y ) ( east_137 A ) + USE SIGNAL ;
    - link_138 ( west_138 Y ) ( east_138 A ) + USE SIGNAL ;
    - link_139 ( west_139 Y ) ( east_139 A ) + USE SIGNAL ;
    - link_140 ( west_140 Y ) ( east_140 A ) + USE SIGNAL ;
    - link_141 ( west_141 Y ) ( east_141 A ) + USE SIGNAL ;
    - link_142 ( west_142 Y ) ( east_142 A ) + USE SIGNAL ;
    - link_143 ( west_143 Y ) ( east_143 A ) + USE SIGNAL ;
    - link_144 ( west_144 Y ) ( east_144 A ) + USE SIGNAL ;
    - link_145 ( west_145 Y ) ( east_145 A ) + USE SIGNAL ;
    - link_146 ( west_146 Y ) ( east_146 A ) + USE SIGNAL ;
    - link_147 ( west_147 Y ) ( east_147 A ) + USE SIGNAL ;
    - link_148 ( west_148 Y ) ( east_148 A ) + USE SIGNAL ;
    - link_149 ( west_149 Y ) ( east_149 A ) + USE SIGNAL ;
    - link_150 ( west_150 Y ) ( east_150 A ) + USE SIGNAL ;
    - link_151 ( west_151 Y ) ( east_151 A ) + USE SIGNAL ;
    - link_152 ( west_152 Y ) ( east_152 A ) + USE SIGNAL ;
    - link_153 ( west_153 Y ) ( east_153 A ) + USE SIGNAL ;
    - link_154 ( west_154 Y ) ( east_154 A ) + USE SIGNAL ;
    - link_155 ( west_155 Y ) ( east_155 A ) + USE SIGNAL ;
    - link_156 ( west_156 Y ) ( east_156 A ) + USE SIGNAL ;
    - link_157 ( west_157 Y ) ( east_157 A ) + USE SIGNAL ;
    - link_158 ( west_158 Y ) ( east_158 A ) + USE SIGNAL ;
    - link_159 ( west_159 Y ) ( east_159 A ) + USE SIGNAL ;
    - link_160 ( west_160 Y ) ( east_160 A ) + USE SIGNAL ;
    - link_161 ( west_161 Y ) ( east_161 A ) + USE SIGNAL ;
    - link_162 ( west_162 Y ) ( east_162 A ) + USE SIGNAL ;
    - link_163 ( west_163 Y ) ( east_163 A ) + USE SIGNAL ;
    - link_164 ( west_164 Y ) ( east_164 A ) + USE SIGNAL ;
    - link_165 ( west_165 Y ) ( east_165 A ) + USE SIGNAL ;
    - link_166 ( west_166 Y ) ( east_166 A ) + USE SIGNAL ;
    - link_167 ( west_167 Y ) ( east_167 A ) + USE SIGNAL ;
    - link_168 ( west_168 Y ) ( east_168 A ) + USE SIGNAL ;
    - link_169 ( west_169 Y ) ( east_169 A ) + USE SIGNAL ;
    - link_170 ( west_170 Y ) ( east_170 A ) + USE SIGNAL ;
    - link_171 ( west_171 Y ) ( east_171 A ) + USE SIGNAL ;
    - link_172 ( west_172 Y ) ( east_172 A ) + USE SIGNAL ;
    - link_173 ( west_173 Y ) ( east_173 A ) + USE SIGNAL ;
    - link_174 ( west_174 Y ) ( east_174 A ) + USE SIGNAL ;
    - link_175 ( west_175 Y ) ( east_175 A ) + USE SIGNAL ;
    - link_176 ( west_176 Y ) ( east_176 A ) + USE SIGNAL ;
    - link_177 ( west_177 Y ) ( east_177 A ) + USE SIGNAL ;
    - link_178 ( west_178 Y ) ( east_178 A ) + USE SIGNAL ;
    - link_179 ( west_179 Y ) ( east_179 A ) + USE SIGNAL ;
    - link_180 ( west_180 Y ) ( east_180 A ) + USE SIGNAL ;
    - link_181 ( west_181 Y ) ( east_181 A ) + USE SIGNAL ;
    - link_182 ( west_182 Y ) ( east_182 A ) + USE SIGNAL ;
    - link_183 ( west_183 Y ) ( east_183 A ) + USE SIGNAL ;
    - link_184 ( west_184 Y ) ( east_184 A ) + USE SIGNAL ;
    - link_185 ( west_185 Y ) ( east_185 A ) + USE SIGNAL ;
    - link_186 ( west_186 Y ) ( east_186 A ) + USE SIGNAL ;
    - link_187 ( west_187 Y ) ( east_187 A ) + USE SIGNAL ;
    - link_188 ( west_188 Y ) ( east_188 A ) + USE SIGNAL ;
    - link_189 ( west_189 Y ) ( east_189 A ) + USE SIGNAL ;
    - link_190 ( west_190 Y ) ( east_190 A ) + USE SIGNAL ;
    - link_191 ( west_191 Y ) ( east_191 A ) + USE SIGNAL ;
    - link_192 ( west_192 Y ) ( east_192 A ) + USE SIGNAL ;
    - link_193 ( west_193 Y ) ( east_193 A ) + USE SIGNAL ;
    - link_194 ( west_194 Y ) ( east_194 A ) + USE SIGNAL ;
    - link_195 ( west_195 Y ) ( east_195 A ) + USE SIGNAL ;
    - link_196 ( west_196 Y ) ( east_196 A ) + USE SIGNAL ;
    - link_197 ( west_197 Y ) ( east_197 A ) + USE SIGNAL ;
    - link_198 ( west_198 Y ) ( east_198 A ) + USE SIGNAL ;
    - link_199 ( west_199 Y ) ( east_199 A ) + USE SIGNAL ;
END NETS
END DESIGN
