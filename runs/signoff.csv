name,figure,value
h2dp,bench_pixels_per_rx_clock,8
h2dp,cell_area_um2,1.52037e+06
h2dp,core_area_um2,3.89791e+06
h2dp,die_area_um2,3.99341e+06
h2dp,excepted_endpoints,886
h2dp,exceptions,14
h2dp,hold_slack_ns,-0.053134
h2dp,max_delays_ns,7.407
h2dp,period_ns,7.407
h2dp,power_mw,73.1008
h2dp,setup_slack_ns,0.299359
h2dp,synth_cells,64631
h2dp,timed_endpoints,76828
h2dp,wire_length_um,5.82659e+06
