name,figure,value
icefall_ndp,bench_burst_cycles,2
icefall_ndp,cell_area_um2,12779.3
icefall_ndp,core_area_um2,64319.1
icefall_ndp,die_area_um2,66560
icefall_ndp,excepted_endpoints,8286
icefall_ndp,exceptions,22
icefall_ndp,hold_slack_ns,0.006211
icefall_ndp,max_delays_ns,12.433
icefall_ndp,period_ns,0.833
icefall_ndp,power_mw,94.8697
icefall_ndp,setup_slack_ns,0.035466
icefall_ndp,synth_cells,59956
icefall_ndp,timed_endpoints,82976
icefall_ndp,wire_length_um,880372
icefall_ndp_r15,bench_burst_cycles,2
icefall_ndp_r15,cell_area_um2,12395
icefall_ndp_r15,core_area_um2,64319.1
icefall_ndp_r15,die_area_um2,66560
icefall_ndp_r15,excepted_endpoints,8286
icefall_ndp_r15,exceptions,22
icefall_ndp_r15,hold_slack_ns,0.005137
icefall_ndp_r15,max_delays_ns,12.433
icefall_ndp_r15,period_ns,0.833
icefall_ndp_r15,power_mw,94.6048
icefall_ndp_r15,setup_slack_ns,0.050768
icefall_ndp_r15,synth_cells,58871
icefall_ndp_r15,timed_endpoints,78822
icefall_ndp_r15,wire_length_um,874392
