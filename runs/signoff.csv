name,figure,value
gsu,bench_cycles,663
gsu,bench_first_request_cycles,5
gsu,bench_line_rate_pct,100
gsu,bench_workload_end_ns,889.375
gsu,bench_workload_start_ns,40.625
gsu,cell_area_um2,14465.8
gsu,core_area_um2,43147.5
gsu,die_area_um2,45069.7
gsu,excepted_endpoints,8
gsu,exceptions,6
gsu,hold_slack_ns,0.008791
gsu,max_delays_ns,5.5
gsu,period_ns,1.25
gsu,power_mw,114.529
gsu,setup_slack_ns,0.054793
gsu,synth_cells,63322
gsu,timed_endpoints,90494
gsu,wire_length_um,968227
