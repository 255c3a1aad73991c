name,figure,value
ime_lane,bench_line_cycles,100
ime_lane,bench_release_latency_cycles,19
ime_lane,bench_sboxes,8
ime_lane,cell_area_um2,4502.84
ime_lane,core_area_um2,9573.81
ime_lane,die_area_um2,10027
ime_lane,excepted_endpoints,9012
ime_lane,exceptions,17
ime_lane,hold_slack_ns,0.002351
ime_lane,max_delays_ns,0.8
ime_lane,period_ns,1
ime_lane,power_mw,8.90768
ime_lane,setup_slack_ns,0
ime_lane,synth_cells,32075
ime_lane,timed_endpoints,18736
ime_lane,wire_length_um,161543
ime_top,bench_line_cycles,100
ime_top,bench_release_latency_cycles,19
ime_top,bench_sboxes,8
ime_top,cell_area_um2,8397.73
ime_top,core_area_um2,173524
ime_top,die_area_um2,180581
ime_top,excepted_endpoints,17030
ime_top,exceptions,22
ime_top,hold_slack_ns,0.010139
ime_top,line_cycles_scaled_to_16_sboxes,50
ime_top,max_delays_ns,0.8
ime_top,period_ns,1
ime_top,power_mw,216.343
ime_top,setup_slack_ns,0.011712
ime_top,synth_cells,51609
ime_top,timed_endpoints,39609
ime_top,wire_length_um,1.19375e+06
