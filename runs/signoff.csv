name,figure,value
wgc,bench_candidates_per_segment,4.72
wgc,bench_cycles,10547
wgc,bench_cycles_per_segment,10
wgc,bench_workload_end_ns,93097
wgc,bench_workload_start_ns,1391
wgc,cell_area_um2,932787
wgc,core_area_um2,4.57518e+06
wgc,die_area_um2,4.57518e+06
wgc,excepted_endpoints,18
wgc,exceptions,6
wgc,hold_slack_ns,0.130959
wgc,max_delays_ns,4.3
wgc,period_ns,8.695
wgc,power_mw,56.1611
wgc,setup_slack_ns,1.20295
wgc,synth_cells,44011
wgc,timed_endpoints,32487
wgc,wire_length_um,3.50657e+06
wgc125,bench_candidates_per_segment,4.72
wgc125,bench_cycles,10547
wgc125,bench_cycles_per_segment,10
wgc125,bench_workload_end_ns,85656
wgc125,bench_workload_start_ns,1280
wgc125,cell_area_um2,920447
wgc125,core_area_um2,4.57518e+06
wgc125,die_area_um2,4.57518e+06
wgc125,excepted_endpoints,18
wgc125,exceptions,6
wgc125,hold_slack_ns,0.101436
wgc125,max_delays_ns,4.3
wgc125,period_ns,8
wgc125,power_mw,61.4671
wgc125,setup_slack_ns,0.703456
wgc125,synth_cells,43820
wgc125,timed_endpoints,32487
wgc125,wire_length_um,3.46953e+06
wgc8k,bench_candidates_per_segment,4.72
wgc8k,bench_cycles,10547
wgc8k,bench_cycles_per_segment,10
wgc8k,bench_workload_end_ns,93097
wgc8k,bench_workload_start_ns,1391
wgc8k,cell_area_um2,893470
wgc8k,core_area_um2,6.6981e+06
wgc8k,die_area_um2,6.6981e+06
wgc8k,excepted_endpoints,18
wgc8k,exceptions,6
wgc8k,hold_slack_ns,0.115258
wgc8k,max_delays_ns,4.3
wgc8k,period_ns,8.695
wgc8k,power_mw,39.0498
wgc8k,setup_slack_ns,0.515917
wgc8k,synth_cells,35870
wgc8k,timed_endpoints,36396
wgc8k,wire_length_um,3.46678e+06
wgc_eco1,bench_candidates_per_segment,4.72
wgc_eco1,bench_cycles,10547
wgc_eco1,bench_cycles_per_segment,10
wgc_eco1,bench_workload_end_ns,93097
wgc_eco1,bench_workload_start_ns,1391
wgc_eco1,cell_area_um2,937011
wgc_eco1,core_area_um2,4.57518e+06
wgc_eco1,die_area_um2,4.57518e+06
wgc_eco1,excepted_endpoints,18
wgc_eco1,exceptions,6
wgc_eco1,hold_slack_ns,0.128979
wgc_eco1,max_delays_ns,4.3
wgc_eco1,period_ns,8.695
wgc_eco1,power_mw,56.2079
wgc_eco1,setup_slack_ns,1.1256
wgc_eco1,synth_cells,44350
wgc_eco1,timed_endpoints,32487
wgc_eco1,wire_length_um,3.5961e+06
wgc_eco2,bench_candidates_per_segment,4.72
wgc_eco2,bench_cycles,10547
wgc_eco2,bench_cycles_per_segment,10
wgc_eco2,bench_workload_end_ns,93097
wgc_eco2,bench_workload_start_ns,1391
wgc_eco2,cell_area_um2,937011
wgc_eco2,core_area_um2,4.57518e+06
wgc_eco2,die_area_um2,4.57518e+06
wgc_eco2,excepted_endpoints,18
wgc_eco2,exceptions,6
wgc_eco2,hold_slack_ns,0.128978
wgc_eco2,max_delays_ns,4.3
wgc_eco2,period_ns,8.695
wgc_eco2,power_mw,56.2124
wgc_eco2,setup_slack_ns,1.07257
wgc_eco2,synth_cells,44684
wgc_eco2,timed_endpoints,32487
wgc_eco2,wire_length_um,3.60308e+06
wgc_lp,bench_candidates_per_segment,4.72
wgc_lp,bench_cycles,10547
wgc_lp,bench_cycles_per_segment,10
wgc_lp,bench_workload_end_ns,93097
wgc_lp,bench_workload_start_ns,1391
wgc_lp,cell_area_um2,822535
wgc_lp,core_area_um2,4.57518e+06
wgc_lp,die_area_um2,4.57518e+06
wgc_lp,excepted_endpoints,18
wgc_lp,exceptions,6
wgc_lp,hold_slack_ns,0.122322
wgc_lp,max_delays_ns,4.3
wgc_lp,period_ns,8.695
wgc_lp,power_mw,32.3477
wgc_lp,setup_slack_ns,0.420196
wgc_lp,synth_cells,31960
wgc_lp,timed_endpoints,33923
wgc_lp,wire_length_um,2.98827e+06
