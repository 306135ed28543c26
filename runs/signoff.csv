name,figure,value
icefall_ndp,bench_burst_cycles,2
icefall_ndp,cell_area_um2,13643.2
icefall_ndp,core_area_um2,64319.1
icefall_ndp,die_area_um2,66560
icefall_ndp,excepted_endpoints,8136
icefall_ndp,exceptions,22
icefall_ndp,hold_slack_ns,0.009886
icefall_ndp,max_delays_ns,11.6
icefall_ndp,period_ns,1
icefall_ndp,power_mw,141.024
icefall_ndp,setup_slack_ns,0.060342
icefall_ndp,synth_cells,67699
icefall_ndp,timed_endpoints,78580
icefall_ndp,wire_length_um,875070
