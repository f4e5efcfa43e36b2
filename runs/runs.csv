run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
r01_cts_clock_nets,2026-12-23,5aa1df1,cts,-5760.2,-38701301.2,-6541.0,,,,
r02_grt_bank_access,2026-12-23,3db538f,grt,,,,,,,
r03_first_grt,2026-12-23,3db538f,grt,-73.4,-216.4,16.7,218,,16115.2,114126
r04_first_gds,2026-12-23,d8e996e,final,6.4,0,3.8,288,0,16089.7,114109
r05_mesh_slvt_tree,2026-12-23,24f1131,final,-49.3,-141.4,-2.2,249,0,14903.6,99989
r06_axil_balance,2026-12-23,7058129,final,34.5,0,0.5,315,0,14937.4,100429
r07_full_current_rtl,2026-12-23,7600707,final,21.4,0,1.8,265,0,14556.2,97246
r08_sram_clock_ungated,2026-12-23,f404143,grt,3.8,0,1.8,9663,,14431.4,94978
r09_channel_blockage,2026-12-23,f404143,final,14.5,0,-2.7,211,0,14849.3,100700
r10_sram_sinks,2026-12-23,547f9cd,final,14.4,0,3.1,299,0,14537.7,97768
r11_pairs_outward,2026-12-23,345abdd,final,32.0,0,2.4,222,0,14248.1,93863
r12_bank_lines_flush_pairs,2026-12-23,345abdd,final,35.1,0,-10.4,115,0,14327.6,94194
r13_tree_without_bufx24,2026-12-23,345abdd,final,28.8,0,-5.2,117,0,14452.7,94948
r14_r11_floorplan_final,2026-12-23,345abdd,final,32.0,0,2.4,222,0,14248.1,93863
r15_tree_slew_55,2026-12-23,04180a9,final,28.4,0,3.1,221,0,14289.2,94593
r16_bank_straps,2026-12-23,d36529c,final,19.2,0,4.4,221,0,14595,98499
r17_west_pair_flush,2026-12-23,6b9972f,final,22.6,0,2.2,184,0,14618,98244
s01_signoff_r09,2026-12-23,f404143,signoff,53.1,0,-6.2,211,0,14686,
s02_signoff_r17,2026-12-23,c06950b,signoff,54.8,0,8.8,184,0,14465.8,93024
s03_signoff_clean,2026-12-23,a234faf,signoff,54.8,0,8.8,184,0,14465.8,93024
e01_eco_stages,2026-12-23,65762e8,eco,,,,,0,,
s04_signoff_eco,2026-12-23,cf5812a,signoff,45.9,0,8.7,,0,14468.9,93060
m01_power_hold_1_0,2026-12-23,67823e6,measure,,,,,,,
r18_recovery,2026-12-23,e85132e,finish,27.8,0,,276,0,13456.2,79650
s05_signoff_1_1,2026-12-23,eafc0ae,signoff,64.7,0,1.6,276,0,13456.2,79650
s06_signoff_eco_1_1,2026-12-23,f93e3fd,signoff,1.0,0,1.6,,0,13458.9,79682
m02_cuts_by_unit_1_1,2026-12-24,3e607f9,measure,,,,,,,
r19_placement_regions,2026-12-24,11fc6b2,finish,27.8,0,5.0,427,0,13279.6,78934
s07_signoff_1_2,2026-12-24,1b9e28d,signoff,66.4,0,5.0,427,0,13279.6,78934
e03_eco_stages_1_2,2026-12-24,0a9542d,eco,,,,,0,,
s08_signoff_eco_1_2,2026-12-24,0a9542d,signoff,57.3,0,5.0,,0,13282.6,78969
m03_grt_overflow_1_2,2026-12-24,1b9e28d,measure,,,,427,,,
r20_spare_pool,2026-12-24,828b811,finish,,,,312,0,13638.2,82663
e04_metal_eco_1_3,2026-12-24,83e1e0a,eco,36.3,0,3.0,,0,13638.2,82663
s09_signoff_1_3,2026-12-24,ce2bea1,signoff,47.3,0,3.8,312,0,13638.2,82663
s10_signoff_eco_1_3,2026-12-24,ce2bea1,signoff,36.3,0,3.0,,0,13638.2,82663
e05_metal_eco_grouped,2026-12-24,77cfcbb,eco,47.1,0,3.8,,0,13638.2,82663
t01_trial_900,2026-12-24,b4b742a,grt,-0.6,-1.1,1.2,318,,,
t02_closure_900,2026-12-24,196037f,grt,10.0,0,1.2,334,,,
t03_clock_root,2026-12-24,da0170f,finish,14.9,0,0.8,347,0,,
t04_outline_900,2026-12-24,02453c6,finish,14.1,0,,503,0,,82376
t05_queue_pair_registers,2026-12-24,02453c6,grt,3.2,0,,365,,,
s13_signoff_1_4,2026-12-25,d915b85,signoff,74.5,0,4.0,365,0,13664.6,82329
s14_signoff_1_4_900,2026-12-25,d915b85,signoff,46.5,0,4.0,365,0,13664.6,82329
s15_signoff_eco_1_4,2026-12-25,d915b85,signoff,73.6,0,4.5,,0,13664.6,82329
s16_signoff_eco_1_4_900,2026-12-25,d915b85,signoff,39.6,0,4.5,,0,13664.6,82329
d01_dense_floorplan,2026-12-25,4497714,finish,9.7,0,,269,0,13659.3,82070
m05_signoff_memory,2026-12-25,0ec1a10,signoff,48.9,0,4.8,301,0,13494,
s21_signoff_dense,2026-12-25,fd6f420,signoff,45.9,0,4.1,269,0,13659.3,82070
s22_signoff_dense_eco,2026-12-25,fd6f420,signoff,44.5,0,3.9,,0,13659.3,82070
s23_release_dense,2026-12-25,fd6f420,signoff,45.9,0,4.1,269,0,13659.3,82070
s24_release_dense_eco,2026-12-25,fd6f420,signoff,44.5,0,3.9,,0,13659.3,82070
v01_views_1_6,2026-12-25,f4a5535,views,,,,,,,
s25_release_gsu_1_6,2026-12-25,f4a5535,signoff,74.5,0,4.0,,0,13664.6,82329
s26_release_dense_1_6,2026-12-25,f4a5535,signoff,45.9,0,4.1,,0,13659.3,82070
b01_line_rate,2026-12-25,28490a0,bench,,,,,,,
e06_eco_a_release_1_7,2026-12-25,0d52a5a,eco,49.4,,,,,,
s27_release_gsu_1_7,2026-12-26,2501893,signoff,93.3,0,4.9,413,0,13729.1,82935
s28_release_gsu_900_1_7,2026-12-26,2501893,signoff,65.3,0,4.9,413,0,13729.1,82935
s29_release_gsu_eco_1_7,2026-12-26,2501893,signoff,92.6,0,4.9,,0,13729.1,82935
s30_release_gsu_eco_900_1_7,2026-12-26,4922e76,signoff,64.6,0,4.9,,0,13729.1,82935
s31_release_dense_1_7,2026-12-26,2501893,signoff,44.9,0,3.6,343,0,13567.8,81779
s32_release_dense_eco_1_7,2026-12-26,2501893,signoff,38.0,0,3.5,,0,13567.8,81779
v02_views_1_7,2026-12-26,2501893,views,,,,,,,
p01_placement_1_7,2026-12-26,145e2f6,finish,2.8,0,2.6,481,0,,
