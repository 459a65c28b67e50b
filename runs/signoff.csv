name,figure,value
overfall,bench_pixels_per_clock,2
overfall,bench_row_cycles,74
overfall,cell_area_um2,869954
overfall,core_area_um2,5.70942e+06
overfall,die_area_um2,9.9225e+06
overfall,excepted_endpoints,15804
overfall,exceptions,27
overfall,hold_slack_ns,-0.542397
overfall,max_delays_ns,8
overfall,period_ns,8.695
overfall,power_mw,84.8173
overfall,row_cycles_x_p,148
overfall,setup_slack_ns,-4.07433
overfall,synth_cells,40092
overfall,timed_endpoints,84946
overfall,wire_length_um,3.7428e+06
