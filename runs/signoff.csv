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
hsd_eco1,bench_decode_cycles_per_kresidual,1000
hsd_eco1,bench_escape_cycles_per_kresidual,997
hsd_eco1,bench_lane_cycles_per_ksample,6000
hsd_eco1,cell_area_um2,1.4003e+06
hsd_eco1,core_area_um2,3.83364e+06
hsd_eco1,die_area_um2,3.91349e+06
hsd_eco1,excepted_endpoints,2340
hsd_eco1,exceptions,8
hsd_eco1,hold_slack_ns,0.052092
hsd_eco1,max_delays_ns,48.51
hsd_eco1,period_ns,8.51
hsd_eco1,power_mw,52.7527
hsd_eco1,setup_slack_ns,0.198046
hsd_eco1,synth_cells,99467
hsd_eco1,timed_endpoints,28779
hsd_eco1,wire_length_um,5.77991e+06
