name,figure,value
vue,bench_cycles,14411
vue,bench_saturated_end_ns,4315.2
vue,bench_saturated_start_ns,1113
vue,bench_updates_per_cycle,3.254
vue,cell_area_um2,4312.88
vue,core_area_um2,118834
vue,die_area_um2,119221
vue,excepted_endpoints,520
vue,exceptions,27
vue,hold_slack_ns,0.002806
vue,max_delays_ns,10.889
vue,period_ns,0.889
vue,power_mw,158.305
vue,setup_slack_ns,0.007325
vue,synth_cells,21131
vue,timed_endpoints,22552
vue,wire_length_um,450815
vue_bank,bench_cycles,14411
vue_bank,bench_saturated_end_ns,4315.2
vue_bank,bench_saturated_start_ns,1113
vue_bank,bench_updates_per_cycle,3.254
vue_bank,cell_area_um2,2904.82
vue_bank,core_area_um2,10723.4
vue_bank,die_area_um2,11138.7
vue_bank,excepted_endpoints,0
vue_bank,exceptions,2
vue_bank,hold_slack_ns,0.001099
vue_bank,period_ns,0.889
vue_bank,power_mw,17.9449
vue_bank,setup_slack_ns,0.008083
vue_bank,synth_cells,19462
vue_bank,timed_endpoints,13428
vue_bank,wire_length_um,134830
vue_counters,bench_cycles,14411
vue_counters,bench_saturated_end_ns,4315.2
vue_counters,bench_saturated_start_ns,1113
vue_counters,bench_updates_per_cycle,3.254
vue_counters,cell_area_um2,4363.43
vue_counters,core_area_um2,118834
vue_counters,die_area_um2,119221
vue_counters,excepted_endpoints,1456
vue_counters,exceptions,27
vue_counters,hold_slack_ns,0.002825
vue_counters,max_delays_ns,10.889
vue_counters,period_ns,0.889
vue_counters,power_mw,158.318
vue_counters,setup_slack_ns,0.006193
vue_counters,synth_cells,21608
vue_counters,timed_endpoints,22552
vue_counters,wire_length_um,454671
