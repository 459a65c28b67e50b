name,figure,value
overfall,bench_pixels_per_clock,2
overfall,bench_row_cycles,74
overfall,cell_area_um2,888579
overfall,core_area_um2,5.61761e+06
overfall,die_area_um2,9.7969e+06
overfall,excepted_endpoints,15856
overfall,exceptions,29
overfall,hold_slack_ns,0.080032
overfall,max_delays_ns,8
overfall,multicycles,2
overfall,period_ns,8.695
overfall,power_mw,86.9607
overfall,row_cycles_x_p,148
overfall,setup_slack_ns,0.144333
overfall,synth_cells,40280
overfall,timed_endpoints,85118
overfall,wire_length_um,3.79407e+06
overfall-metal,bench_pixels_per_clock,2
overfall-metal,bench_row_cycles,74
overfall-metal,cell_area_um2,904239
overfall-metal,core_area_um2,5.61761e+06
overfall-metal,die_area_um2,9.7969e+06
overfall-metal,excepted_endpoints,15800
overfall-metal,exceptions,29
overfall-metal,hold_slack_ns,0.055251
overfall-metal,max_delays_ns,8
overfall-metal,multicycles,2
overfall-metal,period_ns,8.695
overfall-metal,power_mw,85.5224
overfall-metal,row_cycles_x_p,148
overfall-metal,setup_slack_ns,0.173054
overfall-metal,synth_cells,40038
overfall-metal,timed_endpoints,85038
overfall-metal,wire_length_um,3.84966e+06
overfall-mirror,bench_pixels_per_clock,2
overfall-mirror,bench_row_cycles,74
overfall-mirror,cell_area_um2,889085
overfall-mirror,core_area_um2,5.61761e+06
overfall-mirror,die_area_um2,9.7969e+06
overfall-mirror,excepted_endpoints,15788
overfall-mirror,exceptions,29
overfall-mirror,hold_slack_ns,0.055759
overfall-mirror,max_delays_ns,8
overfall-mirror,multicycles,2
overfall-mirror,period_ns,8.695
overfall-mirror,power_mw,85.5118
overfall-mirror,row_cycles_x_p,148
overfall-mirror,setup_slack_ns,0.17492
overfall-mirror,synth_cells,40012
overfall-mirror,timed_endpoints,84996
overfall-mirror,wire_length_um,3.83328e+06
overfall-spare,bench_pixels_per_clock,2
overfall-spare,bench_row_cycles,74
overfall-spare,cell_area_um2,904239
overfall-spare,core_area_um2,5.61761e+06
overfall-spare,die_area_um2,9.7969e+06
overfall-spare,excepted_endpoints,15788
overfall-spare,exceptions,29
overfall-spare,hold_slack_ns,0.055218
overfall-spare,max_delays_ns,8
overfall-spare,multicycles,2
overfall-spare,period_ns,8.695
overfall-spare,power_mw,85.515
overfall-spare,row_cycles_x_p,148
overfall-spare,setup_slack_ns,0.173086
overfall-spare,synth_cells,40012
overfall-spare,timed_endpoints,84996
overfall-spare,wire_length_um,3.84314e+06
