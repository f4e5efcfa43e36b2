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
