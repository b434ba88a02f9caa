name,figure,value
whinchat_sopt,bench_cycles,8000
whinchat_sopt,bench_gbaud,1.5
whinchat_sopt,bench_lanes,3
whinchat_sopt,bench_loop_latency_cycles,21
whinchat_sopt,cell_area_um2,8406.81
whinchat_sopt,core_area_um2,16859.2
whinchat_sopt,die_area_um2,17427.2
whinchat_sopt,excepted_endpoints,320
whinchat_sopt,exceptions,17
whinchat_sopt,gbaud_per_lane,0.5
whinchat_sopt,hold_slack_ns,0.007902
whinchat_sopt,max_delays_ns,15
whinchat_sopt,period_ns,1
whinchat_sopt,power_mw,34.9331
whinchat_sopt,setup_slack_ns,0.037991
whinchat_sopt,synth_cells,55606
whinchat_sopt,timed_endpoints,26868
whinchat_sopt,wire_length_um,312208
whinchat_sopt_eco1,bench_cycles,8000
whinchat_sopt_eco1,bench_gbaud,1.5
whinchat_sopt_eco1,bench_lanes,3
whinchat_sopt_eco1,bench_loop_latency_cycles,21
whinchat_sopt_eco1,cell_area_um2,8416.93
whinchat_sopt_eco1,core_area_um2,16859.2
whinchat_sopt_eco1,die_area_um2,17427.2
whinchat_sopt_eco1,excepted_endpoints,324
whinchat_sopt_eco1,exceptions,17
whinchat_sopt_eco1,gbaud_per_lane,0.5
whinchat_sopt_eco1,hold_slack_ns,0.008235
whinchat_sopt_eco1,max_delays_ns,15
whinchat_sopt_eco1,period_ns,1
whinchat_sopt_eco1,power_mw,34.4339
whinchat_sopt_eco1,setup_slack_ns,0.037991
whinchat_sopt_eco1,synth_cells,55711
whinchat_sopt_eco1,timed_endpoints,26902
whinchat_sopt_eco1,wire_length_um,313547
whinchat_sopt_eco2,bench_cycles,8000
whinchat_sopt_eco2,bench_gbaud,2
whinchat_sopt_eco2,bench_lanes,4
whinchat_sopt_eco2,bench_loop_latency_cycles,21
whinchat_sopt_eco2,cell_area_um2,9111.58
whinchat_sopt_eco2,core_area_um2,18170.3
whinchat_sopt_eco2,die_area_um2,18759.7
whinchat_sopt_eco2,excepted_endpoints,328
whinchat_sopt_eco2,exceptions,17
whinchat_sopt_eco2,gbaud_per_lane,0.5
whinchat_sopt_eco2,hold_slack_ns,0.007264
whinchat_sopt_eco2,max_delays_ns,15
whinchat_sopt_eco2,period_ns,1
whinchat_sopt_eco2,power_mw,33.3712
whinchat_sopt_eco2,setup_slack_ns,0.044626
whinchat_sopt_eco2,synth_cells,58300
whinchat_sopt_eco2,timed_endpoints,29442
whinchat_sopt_eco2,wire_length_um,353090
whinchat_sopt_l4,bench_cycles,8000
whinchat_sopt_l4,bench_gbaud,2
whinchat_sopt_l4,bench_lanes,4
whinchat_sopt_l4,bench_loop_latency_cycles,21
whinchat_sopt_l4,cell_area_um2,9087.04
whinchat_sopt_l4,core_area_um2,18170.3
whinchat_sopt_l4,die_area_um2,18759.7
whinchat_sopt_l4,excepted_endpoints,324
whinchat_sopt_l4,exceptions,17
whinchat_sopt_l4,gbaud_per_lane,0.5
whinchat_sopt_l4,hold_slack_ns,0.010469
whinchat_sopt_l4,max_delays_ns,15
whinchat_sopt_l4,period_ns,1
whinchat_sopt_l4,power_mw,37.3484
whinchat_sopt_l4,setup_slack_ns,0.038603
whinchat_sopt_l4,synth_cells,60669
whinchat_sopt_l4,timed_endpoints,29130
whinchat_sopt_l4,wire_length_um,344108
whinchat_sopt_l4lp,bench_cycles,8000
whinchat_sopt_l4lp,bench_gbaud,2
whinchat_sopt_l4lp,bench_lanes,4
whinchat_sopt_l4lp,bench_loop_latency_cycles,21
whinchat_sopt_l4lp,cell_area_um2,8853.5
whinchat_sopt_l4lp,core_area_um2,18170.3
whinchat_sopt_l4lp,die_area_um2,18759.7
whinchat_sopt_l4lp,excepted_endpoints,324
whinchat_sopt_l4lp,exceptions,17
whinchat_sopt_l4lp,gbaud_per_lane,0.5
whinchat_sopt_l4lp,hold_slack_ns,0.008926
whinchat_sopt_l4lp,max_delays_ns,15
whinchat_sopt_l4lp,period_ns,1
whinchat_sopt_l4lp,power_mw,33.2981
whinchat_sopt_l4lp,setup_slack_ns,0.014217
whinchat_sopt_l4lp,synth_cells,57350
whinchat_sopt_l4lp,timed_endpoints,29392
whinchat_sopt_l4lp,wire_length_um,340824
whinchat_sopt_l4sp,bench_cycles,8000
whinchat_sopt_l4sp,bench_gbaud,2
whinchat_sopt_l4sp,bench_lanes,4
whinchat_sopt_l4sp,bench_loop_latency_cycles,21
whinchat_sopt_l4sp,cell_area_um2,9009.55
whinchat_sopt_l4sp,core_area_um2,18170.3
whinchat_sopt_l4sp,die_area_um2,18759.7
whinchat_sopt_l4sp,excepted_endpoints,324
whinchat_sopt_l4sp,exceptions,17
whinchat_sopt_l4sp,gbaud_per_lane,0.5
whinchat_sopt_l4sp,hold_slack_ns,0.010964
whinchat_sopt_l4sp,max_delays_ns,15
whinchat_sopt_l4sp,period_ns,1
whinchat_sopt_l4sp,power_mw,33.2768
whinchat_sopt_l4sp,setup_slack_ns,0.03496
whinchat_sopt_l4sp,synth_cells,57350
whinchat_sopt_l4sp,timed_endpoints,29390
whinchat_sopt_l4sp,wire_length_um,340513
