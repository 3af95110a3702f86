name,figure,value
rudp_link,bench_host_busy_pct,94.12
rudp_link,bench_idle_end_ns,56939
rudp_link,bench_idle_start_ns,22159
rudp_link,bench_latency_max_cycles,10
rudp_link,bench_load_end_ns,76328
rudp_link,bench_load_start_ns,26394
rudp_link,cell_area_um2,381583
rudp_link,core_area_um2,758739
rudp_link,die_area_um2,1.10603e+06
rudp_link,excepted_endpoints,0
rudp_link,exceptions,12
rudp_link,hold_slack_ns,0.093325
rudp_link,period_ns,8.695
rudp_link,power_mw,21.2252
rudp_link,setup_slack_ns,0.253862
rudp_link,synth_cells,12437
rudp_link,timed_endpoints,35971
rudp_link,wire_length_um,1.05476e+06
rudp_link-eco1,bench_host_busy_pct,94.12
rudp_link-eco1,bench_idle_end_ns,56939
rudp_link-eco1,bench_idle_start_ns,22159
rudp_link-eco1,bench_latency_max_cycles,10
rudp_link-eco1,bench_load_end_ns,76328
rudp_link-eco1,bench_load_start_ns,26394
rudp_link-eco1,cell_area_um2,379260
rudp_link-eco1,core_area_um2,758739
rudp_link-eco1,die_area_um2,1.10603e+06
rudp_link-eco1,excepted_endpoints,0
rudp_link-eco1,exceptions,12
rudp_link-eco1,hold_slack_ns,0.075083
rudp_link-eco1,period_ns,8.695
rudp_link-eco1,power_mw,10.7557
rudp_link-eco1,setup_slack_ns,0.352333
rudp_link-eco1,synth_cells,12312
rudp_link-eco1,timed_endpoints,35899
rudp_link-eco1,wire_length_um,992170
rudp_top,bench_host_busy_pct,94.12
rudp_top,bench_idle_end_ns,56939
rudp_top,bench_idle_start_ns,22159
rudp_top,bench_latency_max_cycles,10
rudp_top,bench_load_end_ns,76328
rudp_top,bench_load_start_ns,26394
rudp_top,cell_area_um2,419956
rudp_top,core_area_um2,5.6049e+06
rudp_top,die_area_um2,5.74394e+06
rudp_top,excepted_endpoints,4586
rudp_top,exceptions,20
rudp_top,hold_slack_ns,0.127365
rudp_top,max_delays_ns,98.695
rudp_top,period_ns,8.695
rudp_top,power_mw,114.46
rudp_top,setup_slack_ns,0.076278
rudp_top,synth_cells,14280
rudp_top,timed_endpoints,36643
rudp_top,wire_length_um,2.36155e+06
rudp_top-eco1,bench_host_busy_pct,94.12
rudp_top-eco1,bench_idle_end_ns,56939
rudp_top-eco1,bench_idle_start_ns,22159
rudp_top-eco1,bench_latency_max_cycles,10
rudp_top-eco1,bench_load_end_ns,76328
rudp_top-eco1,bench_load_start_ns,26394
rudp_top-eco1,cell_area_um2,419596
rudp_top-eco1,core_area_um2,5.6049e+06
rudp_top-eco1,die_area_um2,5.74394e+06
rudp_top-eco1,excepted_endpoints,4542
rudp_top-eco1,exceptions,20
rudp_top-eco1,hold_slack_ns,0.108508
rudp_top-eco1,max_delays_ns,98.695
rudp_top-eco1,period_ns,8.695
rudp_top-eco1,power_mw,61.4754
rudp_top-eco1,setup_slack_ns,0.179674
rudp_top-eco1,synth_cells,14273
rudp_top-eco1,timed_endpoints,36585
rudp_top-eco1,wire_length_um,2.3282e+06
