name,figure,value
wgc,bench_candidates_per_segment,4.72
wgc,bench_cycles,10547
wgc,bench_cycles_per_segment,10
wgc,bench_workload_end_ns,93097
wgc,bench_workload_start_ns,1391
wgc,cell_area_um2,920904
wgc,core_area_um2,4.57518e+06
wgc,die_area_um2,4.57518e+06
wgc,excepted_endpoints,18
wgc,exceptions,6
wgc,hold_slack_ns,0.116812
wgc,max_delays_ns,4.3
wgc,period_ns,8.695
wgc,power_mw,56.3592
wgc,setup_slack_ns,1.1561
wgc,synth_cells,44079
wgc,timed_endpoints,32404
wgc,wire_length_um,3.53437e+06
wgc125,bench_candidates_per_segment,4.72
wgc125,bench_cycles,10547
wgc125,bench_cycles_per_segment,10
wgc125,bench_workload_end_ns,85656
wgc125,bench_workload_start_ns,1280
wgc125,cell_area_um2,916032
wgc125,core_area_um2,4.57518e+06
wgc125,die_area_um2,4.57518e+06
wgc125,excepted_endpoints,18
wgc125,exceptions,6
wgc125,hold_slack_ns,0.099442
wgc125,max_delays_ns,4.3
wgc125,period_ns,8
wgc125,power_mw,59.3039
wgc125,setup_slack_ns,1.05412
wgc125,synth_cells,44125
wgc125,timed_endpoints,32404
wgc125,wire_length_um,3.36493e+06
wgc8k,bench_candidates_per_segment,4.72
wgc8k,bench_cycles,10547
wgc8k,bench_cycles_per_segment,10
wgc8k,bench_workload_end_ns,93097
wgc8k,bench_workload_start_ns,1391
wgc8k,cell_area_um2,891337
wgc8k,core_area_um2,6.6981e+06
wgc8k,die_area_um2,6.6981e+06
wgc8k,excepted_endpoints,18
wgc8k,exceptions,6
wgc8k,hold_slack_ns,0.122347
wgc8k,max_delays_ns,4.3
wgc8k,period_ns,8.695
wgc8k,power_mw,39.9648
wgc8k,setup_slack_ns,0.212734
wgc8k,synth_cells,35567
wgc8k,timed_endpoints,36278
wgc8k,wire_length_um,3.40847e+06
wgc_eco1,bench_candidates_per_segment,4.72
wgc_eco1,bench_cycles,10547
wgc_eco1,bench_cycles_per_segment,10
wgc_eco1,bench_workload_end_ns,93097
wgc_eco1,bench_workload_start_ns,1391
wgc_eco1,cell_area_um2,924880
wgc_eco1,core_area_um2,4.57518e+06
wgc_eco1,die_area_um2,4.57518e+06
wgc_eco1,excepted_endpoints,18
wgc_eco1,exceptions,6
wgc_eco1,hold_slack_ns,0.117339
wgc_eco1,max_delays_ns,4.3
wgc_eco1,period_ns,8.695
wgc_eco1,power_mw,56.3938
wgc_eco1,setup_slack_ns,1.15607
wgc_eco1,synth_cells,44467
wgc_eco1,timed_endpoints,32404
wgc_eco1,wire_length_um,3.59314e+06
wgc_eco2,bench_candidates_per_segment,4.72
wgc_eco2,bench_cycles,10547
wgc_eco2,bench_cycles_per_segment,10
wgc_eco2,bench_workload_end_ns,93097
wgc_eco2,bench_workload_start_ns,1391
wgc_eco2,cell_area_um2,924880
wgc_eco2,core_area_um2,4.57518e+06
wgc_eco2,die_area_um2,4.57518e+06
wgc_eco2,excepted_endpoints,18
wgc_eco2,exceptions,6
wgc_eco2,hold_slack_ns,0.117552
wgc_eco2,max_delays_ns,4.3
wgc_eco2,period_ns,8.695
wgc_eco2,power_mw,56.3975
wgc_eco2,setup_slack_ns,0.803792
wgc_eco2,synth_cells,44465
wgc_eco2,timed_endpoints,32404
wgc_eco2,wire_length_um,3.59979e+06
wgc_lp,bench_candidates_per_segment,4.72
wgc_lp,bench_cycles,10547
wgc_lp,bench_cycles_per_segment,10
wgc_lp,bench_workload_end_ns,93097
wgc_lp,bench_workload_start_ns,1391
wgc_lp,cell_area_um2,815101
wgc_lp,core_area_um2,4.57518e+06
wgc_lp,die_area_um2,4.57518e+06
wgc_lp,excepted_endpoints,18
wgc_lp,exceptions,6
wgc_lp,hold_slack_ns,0.127827
wgc_lp,max_delays_ns,4.3
wgc_lp,period_ns,8.695
wgc_lp,power_mw,32.5713
wgc_lp,setup_slack_ns,0.747276
wgc_lp,synth_cells,30991
wgc_lp,timed_endpoints,33802
wgc_lp,wire_length_um,2.92695e+06
