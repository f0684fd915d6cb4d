name,figure,value
askim_rre,bench_rebuild_cycles,3163
askim_rre,bench_sustained_beats_per_kcycle,961
askim_rre,cell_area_um2,11402.3
askim_rre,core_area_um2,58233.7
askim_rre,die_area_um2,60468.5
askim_rre,excepted_endpoints,16
askim_rre,exceptions,6
askim_rre,hold_slack_ns,0.009087
askim_rre,max_delays_ns,5.909
askim_rre,period_ns,0.909
askim_rre,power_mw,113.019
askim_rre,setup_slack_ns,0.020252
askim_rre,synth_cells,53090
askim_rre,timed_endpoints,61880
askim_rre,wire_length_um,979644
