name,figure,value
gsu,bench_cycles,663
gsu,bench_first_request_cycles,5
gsu,bench_line_rate_pct,100
gsu,bench_workload_end_ns,889.375
gsu,bench_workload_start_ns,40.625
gsu,cell_area_um2,13664.6
gsu,core_area_um2,43147.5
gsu,die_area_um2,45069.7
gsu,excepted_endpoints,8
gsu,exceptions,6
gsu,hold_slack_ns,0.004034
gsu,max_delays_ns,5.5
gsu,period_ns,1.25
gsu,power_mw,45.9005
gsu,setup_slack_ns,0.074474
gsu,synth_cells,63312
gsu,timed_endpoints,90834
gsu,wire_length_um,1.01501e+06
gsu_900,bench_cycles,663
gsu_900,bench_first_request_cycles,5
gsu_900,bench_line_rate_pct,100
gsu_900,bench_workload_end_ns,790.476
gsu_900,bench_workload_start_ns,36.108
gsu_900,cell_area_um2,13664.6
gsu_900,core_area_um2,43147.5
gsu_900,die_area_um2,45069.7
gsu_900,excepted_endpoints,8
gsu_900,exceptions,6
gsu_900,hold_slack_ns,0.004034
gsu_900,max_delays_ns,5.3332
gsu_900,period_ns,1.111
gsu_900,power_mw,51.2764
gsu_900,setup_slack_ns,0.046474
gsu_900,synth_cells,63312
gsu_900,timed_endpoints,90834
gsu_900,wire_length_um,1.01501e+06
gsu_dense,bench_cycles,663
gsu_dense,bench_first_request_cycles,5
gsu_dense,bench_line_rate_pct,100
gsu_dense,bench_workload_end_ns,889.375
gsu_dense,bench_workload_start_ns,40.625
gsu_dense,cell_area_um2,13659.3
gsu_dense,core_area_um2,38668.5
gsu_dense,die_area_um2,40422.8
gsu_dense,excepted_endpoints,8
gsu_dense,exceptions,6
gsu_dense,hold_slack_ns,0.004065
gsu_dense,max_delays_ns,5.5
gsu_dense,period_ns,1.25
gsu_dense,power_mw,45.7978
gsu_dense,setup_slack_ns,0.045906
gsu_dense,synth_cells,63312
gsu_dense,timed_endpoints,90794
gsu_dense,wire_length_um,1.00977e+06
gsu_dense_eco,bench_cycles,663
gsu_dense_eco,bench_first_request_cycles,5
gsu_dense_eco,bench_line_rate_pct,100
gsu_dense_eco,bench_workload_end_ns,889.375
gsu_dense_eco,bench_workload_start_ns,40.625
gsu_dense_eco,cell_area_um2,13659.3
gsu_dense_eco,core_area_um2,38668.5
gsu_dense_eco,die_area_um2,40422.8
gsu_dense_eco,excepted_endpoints,8
gsu_dense_eco,exceptions,6
gsu_dense_eco,hold_slack_ns,0.003852
gsu_dense_eco,max_delays_ns,5.5
gsu_dense_eco,period_ns,1.25
gsu_dense_eco,power_mw,45.7991
gsu_dense_eco,setup_slack_ns,0.044545
gsu_dense_eco,synth_cells,63585
gsu_dense_eco,timed_endpoints,90796
gsu_dense_eco,wire_length_um,1.01081e+06
gsu_eco,bench_cycles,663
gsu_eco,bench_first_request_cycles,5
gsu_eco,bench_line_rate_pct,100
gsu_eco,bench_workload_end_ns,889.375
gsu_eco,bench_workload_start_ns,40.625
gsu_eco,cell_area_um2,13664.6
gsu_eco,core_area_um2,43147.5
gsu_eco,die_area_um2,45069.7
gsu_eco,excepted_endpoints,8
gsu_eco,exceptions,6
gsu_eco,hold_slack_ns,0.004539
gsu_eco,max_delays_ns,5.5
gsu_eco,period_ns,1.25
gsu_eco,power_mw,45.9027
gsu_eco,setup_slack_ns,0.073642
gsu_eco,synth_cells,63585
gsu_eco,timed_endpoints,90836
gsu_eco,wire_length_um,1.01666e+06
gsu_eco_900,bench_cycles,663
gsu_eco_900,bench_first_request_cycles,5
gsu_eco_900,bench_line_rate_pct,100
gsu_eco_900,bench_workload_end_ns,790.476
gsu_eco_900,bench_workload_start_ns,36.108
gsu_eco_900,cell_area_um2,13664.6
gsu_eco_900,core_area_um2,43147.5
gsu_eco_900,die_area_um2,45069.7
gsu_eco_900,excepted_endpoints,8
gsu_eco_900,exceptions,6
gsu_eco_900,hold_slack_ns,0.004907
gsu_eco_900,max_delays_ns,5.3332
gsu_eco_900,period_ns,1.111
gsu_eco_900,power_mw,51.2789
gsu_eco_900,setup_slack_ns,0.064593
gsu_eco_900,synth_cells,63585
gsu_eco_900,timed_endpoints,90836
gsu_eco_900,wire_length_um,1.01666e+06
