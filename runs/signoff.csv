name,figure,value
hsd,bench_decode_cycles_per_kresidual,1000
hsd,bench_escape_cycles_per_kresidual,997
hsd,bench_lane_cycles_per_ksample,6000
hsd,cell_area_um2,1.38845e+06
hsd,core_area_um2,3.83364e+06
hsd,die_area_um2,3.91349e+06
hsd,excepted_endpoints,2202
hsd,exceptions,8
hsd,hold_slack_ns,0.051482
hsd,max_delays_ns,48.51
hsd,period_ns,8.51
hsd,power_mw,52.1502
hsd,setup_slack_ns,0.196798
hsd,synth_cells,98153
hsd,timed_endpoints,28229
hsd,wire_length_um,5.70165e+06
