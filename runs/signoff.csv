name,figure,value
overfall,bench_pixels_per_clock,2
overfall,bench_row_cycles,74
overfall,cell_area_um2,866773
overfall,core_area_um2,5.47518e+06
overfall,die_area_um2,9.61e+06
overfall,excepted_endpoints,16030
overfall,exceptions,31
overfall,hold_slack_ns,-0.681603
overfall,max_delays_ns,8
overfall,period_ns,8.695
overfall,power_mw,85.8677
overfall,row_cycles_x_p,148
overfall,setup_slack_ns,-4.73611
overfall,synth_cells,40092
overfall,timed_endpoints,85034
overfall,wire_length_um,3.93513e+06
