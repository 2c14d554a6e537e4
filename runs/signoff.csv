name,figure,value
hsd,bench_decode_cycles_per_kresidual,999
hsd,bench_escape_cycles_per_kresidual,999
hsd,bench_lane_cycles_per_ksample,6000
hsd,cell_area_um2,1.40212e+06
hsd,core_area_um2,3.83284e+06
hsd,die_area_um2,3.91269e+06
hsd,excepted_endpoints,2014
hsd,exceptions,8
hsd,hold_slack_ns,0.084432
hsd,max_delays_ns,48.51
hsd,period_ns,8.51
hsd,power_mw,26.3923
hsd,setup_slack_ns,0.090573
hsd,synth_cells,91711
hsd,timed_endpoints,29817
hsd,wire_length_um,6.47548e+06
hsd_eco2,bench_decode_cycles_per_kresidual,1000
hsd_eco2,bench_escape_cycles_per_kresidual,997
hsd_eco2,bench_lane_cycles_per_ksample,6000
hsd_eco2,cell_area_um2,1.40283e+06
hsd_eco2,core_area_um2,3.83364e+06
hsd_eco2,die_area_um2,3.91349e+06
hsd_eco2,excepted_endpoints,2342
hsd_eco2,exceptions,8
hsd_eco2,hold_slack_ns,0.089334
hsd_eco2,max_delays_ns,48.51
hsd_eco2,period_ns,8.51
hsd_eco2,power_mw,54.5241
hsd_eco2,setup_slack_ns,0.10836
hsd_eco2,synth_cells,99333
hsd_eco2,timed_endpoints,28785
hsd_eco2,wire_length_um,6.24795e+06
