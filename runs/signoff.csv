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
icefall_ndp_eco1,bench_burst_cycles,2
icefall_ndp_eco1,cell_area_um2,13377.3
icefall_ndp_eco1,core_area_um2,64319.1
icefall_ndp_eco1,die_area_um2,66560
icefall_ndp_eco1,excepted_endpoints,8136
icefall_ndp_eco1,exceptions,22
icefall_ndp_eco1,hold_slack_ns,0.004635
icefall_ndp_eco1,max_delays_ns,11.6
icefall_ndp_eco1,period_ns,1
icefall_ndp_eco1,power_mw,141.342
icefall_ndp_eco1,setup_slack_ns,0.069184
icefall_ndp_eco1,synth_cells,68063
icefall_ndp_eco1,timed_endpoints,78580
icefall_ndp_eco1,wire_length_um,885263
