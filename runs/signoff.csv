name,figure,value
icefall_ndp,bench_burst_cycles,2
icefall_ndp,cell_area_um2,11975.7
icefall_ndp,core_area_um2,64319.1
icefall_ndp,die_area_um2,66560
icefall_ndp,excepted_endpoints,8288
icefall_ndp,exceptions,22
icefall_ndp,hold_slack_ns,0.004889
icefall_ndp,max_delays_ns,11.6
icefall_ndp,period_ns,1
icefall_ndp,power_mw,91.7338
icefall_ndp,setup_slack_ns,0.04294
icefall_ndp,synth_cells,58404
icefall_ndp,timed_endpoints,78820
icefall_ndp,wire_length_um,847955
