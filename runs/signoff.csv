name,figure,value
h2dp,bench_pixels_per_rx_clock,8
h2dp,cell_area_um2,1.50877e+06
h2dp,core_area_um2,3.91988e+06
h2dp,die_area_um2,4.01566e+06
h2dp,excepted_endpoints,810
h2dp,exceptions,14
h2dp,hold_slack_ns,-0.010689
h2dp,max_delays_ns,7.407
h2dp,period_ns,7.407
h2dp,power_mw,71.7225
h2dp,setup_slack_ns,0.034257
h2dp,synth_cells,67153
h2dp,timed_endpoints,75886
h2dp,wire_length_um,5.93438e+06
