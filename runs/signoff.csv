name,figure,value
h2dp,bench_pixels_per_rx_clock,8
h2dp,cell_area_um2,1.5468e+06
h2dp,core_area_um2,3.95525e+06
h2dp,die_area_um2,4.00923e+06
h2dp,excepted_endpoints,878
h2dp,exceptions,14
h2dp,hold_slack_ns,0.043006
h2dp,max_delays_ns,7.407
h2dp,period_ns,7.407
h2dp,power_mw,84.8366
h2dp,setup_slack_ns,0.195218
h2dp,synth_cells,65105
h2dp,timed_endpoints,79374
h2dp,wire_length_um,6.3531e+06
