name,figure,value
ime_lane,bench_line_cycles,50
ime_lane,bench_release_latency_cycles,18
ime_lane,bench_sboxes,16
ime_lane,cell_area_um2,4959.5
ime_lane,core_area_um2,10180.9
ime_lane,die_area_um2,10648.1
ime_lane,excepted_endpoints,9026
ime_lane,exceptions,18
ime_lane,hold_slack_ns,0.002044
ime_lane,max_delays_ns,0.8
ime_lane,period_ns,1
ime_lane,power_mw,9.41069
ime_lane,setup_slack_ns,0.033819
ime_lane,synth_cells,34820
ime_lane,timed_endpoints,18464
ime_lane,wire_length_um,174167
ime_top,bench_line_cycles,50
ime_top,bench_release_latency_cycles,18
ime_top,bench_sboxes,16
ime_top,cell_area_um2,7855.14
ime_top,core_area_um2,174626
ime_top,die_area_um2,181803
ime_top,excepted_endpoints,16810
ime_top,exceptions,24
ime_top,hold_slack_ns,-0.140409
ime_top,line_cycles_scaled_to_16_sboxes,50
ime_top,max_delays_ns,0.8
ime_top,period_ns,1
ime_top,power_mw,221.148
ime_top,setup_slack_ns,-0.21997
ime_top,synth_cells,51156
ime_top,timed_endpoints,39103
ime_top,wire_length_um,1.2922e+06
