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
