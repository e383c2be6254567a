name,figure,value
vue_bank,bench_cycles,14411
vue_bank,bench_saturated_end_ns,4315.2
vue_bank,bench_saturated_start_ns,1113
vue_bank,bench_updates_per_cycle,3.254
vue_bank,cell_area_um2,3023.5
vue_bank,core_area_um2,10723.4
vue_bank,die_area_um2,11138.7
vue_bank,excepted_endpoints,0
vue_bank,exceptions,2
vue_bank,hold_slack_ns,-0.020031
vue_bank,period_ns,0.889
vue_bank,power_mw,18.0306
vue_bank,setup_slack_ns,0.002445
vue_bank,synth_cells,19462
vue_bank,timed_endpoints,13428
vue_bank,wire_length_um,124346
