name,figure,value
xtc_lane,bench_cycles_per_codeword,15.989
xtc_lane,bench_idle_end_ns,2993
xtc_lane,bench_idle_start_ns,170
xtc_lane,bench_traffic_end_ns,6178
xtc_lane,bench_traffic_start_ns,410
xtc_lane,cell_area_um2,3998.39
xtc_lane,core_area_um2,6024.22
xtc_lane,die_area_um2,6366.44
xtc_lane,excepted_endpoints,228
xtc_lane,exceptions,10
xtc_lane,hold_slack_ns,0.00378
xtc_lane,max_delays_ns,10.941
xtc_lane,period_ns,0.941
xtc_lane,power_mw,13.6171
xtc_lane,setup_slack_ns,0.002617
xtc_lane,synth_cells,24758
xtc_lane,timed_endpoints,13280
xtc_lane,wire_length_um,125071
xtc_top,bench_cycles_per_codeword,15.989
xtc_top,bench_idle_end_ns,2993
xtc_top,bench_idle_start_ns,170
xtc_top,bench_traffic_end_ns,6178
xtc_top,bench_traffic_start_ns,410
xtc_top,cell_area_um2,899.601
xtc_top,core_area_um2,52332.6
xtc_top,die_area_um2,54645.8
xtc_top,excepted_endpoints,188
xtc_top,exceptions,14
xtc_top,hold_slack_ns,0.007635
xtc_top,max_delays_ns,10.941
xtc_top,period_ns,0.941
xtc_top,power_mw,106.247
xtc_top,setup_slack_ns,0.017861
xtc_top,synth_cells,3799
xtc_top,timed_endpoints,6259
xtc_top,wire_length_um,164274
