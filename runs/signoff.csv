name,figure,value
xtc_lane,bench_cycles_per_codeword,15.989
xtc_lane,bench_idle_end_ns,2993
xtc_lane,bench_idle_start_ns,170
xtc_lane,bench_traffic_end_ns,6178
xtc_lane,bench_traffic_start_ns,410
xtc_lane,cell_area_um2,3979.73
xtc_lane,core_area_um2,6090.1
xtc_lane,die_area_um2,6434.07
xtc_lane,excepted_endpoints,228
xtc_lane,exceptions,10
xtc_lane,hold_slack_ns,0.000293
xtc_lane,max_delays_ns,10.941
xtc_lane,period_ns,0.941
xtc_lane,power_mw,13.1579
xtc_lane,setup_slack_ns,0.008413
xtc_lane,synth_cells,24854
xtc_lane,timed_endpoints,13316
xtc_lane,wire_length_um,121083
xtc_top,bench_cycles_per_codeword,15.989
xtc_top,bench_idle_end_ns,2993
xtc_top,bench_idle_start_ns,170
xtc_top,bench_traffic_end_ns,6178
xtc_top,bench_traffic_start_ns,410
xtc_top,cell_area_um2,930.073
xtc_top,core_area_um2,53049.7
xtc_top,die_area_um2,55376.9
xtc_top,excepted_endpoints,188
xtc_top,exceptions,14
xtc_top,hold_slack_ns,0.005113
xtc_top,max_delays_ns,10.941
xtc_top,period_ns,0.941
xtc_top,power_mw,104.39
xtc_top,setup_slack_ns,0.060703
xtc_top,synth_cells,4019
xtc_top,timed_endpoints,6419
xtc_top,wire_length_um,168300
