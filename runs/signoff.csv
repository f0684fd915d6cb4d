name,figure,value
askim_rre,bench_rebuild_cycles,3246
askim_rre,bench_sustained_beats_per_kcycle,930
askim_rre,cell_area_um2,11398.5
askim_rre,core_area_um2,58233.7
askim_rre,die_area_um2,60468.5
askim_rre,excepted_endpoints,16
askim_rre,exceptions,6
askim_rre,hold_slack_ns,0.010269
askim_rre,max_delays_ns,5.909
askim_rre,period_ns,0.909
askim_rre,power_mw,95.018
askim_rre,setup_slack_ns,0.025494
askim_rre,synth_cells,52305
askim_rre,timed_endpoints,61790
askim_rre,wire_length_um,960471
askim_rre_b0,bench_member_beat_worst_losses,4
askim_rre_b0,bench_member_beat_worst_wait_cycles,10
askim_rre_b0,bench_member_wait_cycles,10
askim_rre_b0,bench_rebuild_cycles,3246
askim_rre_b0,bench_sustained_beats_per_kcycle,930
askim_rre_b0,bench_workload_member_wait_cycles,3
askim_rre_b0,cell_area_um2,11398.5
askim_rre_b0,core_area_um2,58233.7
askim_rre_b0,die_area_um2,60468.5
askim_rre_b0,excepted_endpoints,16
askim_rre_b0,exceptions,6
askim_rre_b0,hold_slack_ns,0.010269
askim_rre_b0,max_delays_ns,5.909
askim_rre_b0,period_ns,0.909
askim_rre_b0,power_mw,95.0424
askim_rre_b0,setup_slack_ns,0.025378
askim_rre_b0,synth_cells,53060
askim_rre_b0,timed_endpoints,61818
askim_rre_b0,wire_length_um,961507
askim_rre_d8,bench_member_beat_worst_losses,4
askim_rre_d8,bench_member_beat_worst_wait_cycles,10
askim_rre_d8,bench_member_wait_cycles,10
askim_rre_d8,bench_rebuild_cycles,2594
askim_rre_d8,bench_sustained_beats_per_kcycle,978
askim_rre_d8,bench_workload_member_wait_cycles,2
askim_rre_d8,cell_area_um2,12873.4
askim_rre_d8,core_area_um2,73082
askim_rre_d8,die_area_um2,75582.7
askim_rre_d8,excepted_endpoints,16
askim_rre_d8,exceptions,6
askim_rre_d8,hold_slack_ns,0.010056
askim_rre_d8,max_delays_ns,5.909
askim_rre_d8,period_ns,0.909
askim_rre_d8,power_mw,115.441
askim_rre_d8,setup_slack_ns,0.052122
askim_rre_d8,synth_cells,58853
askim_rre_d8,timed_endpoints,71388
askim_rre_d8,wire_length_um,1.19025e+06
askim_rre_d8c,bench_member_beat_worst_losses,4
askim_rre_d8c,bench_member_beat_worst_wait_cycles,10
askim_rre_d8c,bench_member_wait_cycles,10
askim_rre_d8c,bench_rebuild_cycles,2594
askim_rre_d8c,bench_sustained_beats_per_kcycle,978
askim_rre_d8c,bench_workload_member_wait_cycles,2
askim_rre_d8c,cell_area_um2,13267
askim_rre_d8c,core_area_um2,58233.7
askim_rre_d8c,die_area_um2,60468.5
askim_rre_d8c,excepted_endpoints,16
askim_rre_d8c,exceptions,6
askim_rre_d8c,hold_slack_ns,0.009625
askim_rre_d8c,max_delays_ns,5.909
askim_rre_d8c,period_ns,0.909
askim_rre_d8c,power_mw,81.0856
askim_rre_d8c,setup_slack_ns,0.00153
askim_rre_d8c,synth_cells,59308
askim_rre_d8c,timed_endpoints,71432
askim_rre_d8c,wire_length_um,1.1955e+06
askim_rre_d8f,bench_member_beat_worst_losses,4
askim_rre_d8f,bench_member_beat_worst_wait_cycles,10
askim_rre_d8f,bench_member_wait_cycles,10
askim_rre_d8f,bench_rebuild_cycles,2594
askim_rre_d8f,bench_sustained_beats_per_kcycle,978
askim_rre_d8f,bench_workload_member_wait_cycles,2
askim_rre_d8f,cell_area_um2,13001
askim_rre_d8f,core_area_um2,73082
askim_rre_d8f,die_area_um2,75582.7
askim_rre_d8f,excepted_endpoints,16
askim_rre_d8f,exceptions,6
askim_rre_d8f,hold_slack_ns,0.010167
askim_rre_d8f,max_delays_ns,5.833
askim_rre_d8f,period_ns,0.833
askim_rre_d8f,power_mw,126.443
askim_rre_d8f,setup_slack_ns,0.003222
askim_rre_d8f,synth_cells,59121
askim_rre_d8f,timed_endpoints,71392
askim_rre_d8f,wire_length_um,1.19414e+06
askim_rre_d8l,bench_member_beat_worst_losses,4
askim_rre_d8l,bench_member_beat_worst_wait_cycles,10
askim_rre_d8l,bench_member_wait_cycles,10
askim_rre_d8l,bench_rebuild_cycles,2594
askim_rre_d8l,bench_sustained_beats_per_kcycle,978
askim_rre_d8l,bench_workload_member_wait_cycles,2
askim_rre_d8l,cell_area_um2,12905.4
askim_rre_d8l,core_area_um2,73082
askim_rre_d8l,die_area_um2,75582.7
askim_rre_d8l,excepted_endpoints,16
askim_rre_d8l,exceptions,6
askim_rre_d8l,hold_slack_ns,0.010574
askim_rre_d8l,max_delays_ns,5.909
askim_rre_d8l,period_ns,0.909
askim_rre_d8l,power_mw,78.5637
askim_rre_d8l,setup_slack_ns,0.023737
askim_rre_d8l,synth_cells,59308
askim_rre_d8l,timed_endpoints,71428
askim_rre_d8l,wire_length_um,1.18004e+06
