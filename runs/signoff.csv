name,figure,value
hpe,bench_cycles,73881
hpe,bench_cycles_per_header,32
hpe,bench_workload_end_ns,49868
hpe,bench_workload_start_ns,44553
hpe,cell_area_um2,19904.2
hpe,core_area_um2,55808
hpe,die_area_um2,57885.2
hpe,excepted_endpoints,352
hpe,exceptions,14
hpe,hold_slack_ns,0.007554
hpe,max_delays_ns,0.833
hpe,period_ns,0.833
hpe,power_mw,106.247
hpe,setup_slack_ns,0.031059
hpe,synth_cells,89892
hpe,timed_endpoints,114926
hpe,wire_length_um,1.48322e+06
hpe_b0,bench_cycles,73881
hpe_b0,bench_cycles_per_header,32
hpe_b0,bench_workload_end_ns,49868
hpe_b0,bench_workload_start_ns,44553
hpe_b0,cell_area_um2,19907.7
hpe_b0,changed_cells,46
hpe_b0,core_area_um2,55808
hpe_b0,die_area_um2,57885.2
hpe_b0,excepted_endpoints,352
hpe_b0,exceptions,14
hpe_b0,hold_slack_ns,0.004746
hpe_b0,max_delays_ns,0.833
hpe_b0,period_ns,0.833
hpe_b0,power_mw,106.247
hpe_b0,setup_slack_ns,0.03106
hpe_b0,synth_cells,89892
hpe_b0,timed_endpoints,114926
hpe_b0,wire_length_um,1.48326e+06
hpe_b1,bench_cycles,73881
hpe_b1,bench_cycles_per_header,32
hpe_b1,bench_workload_end_ns,49868
hpe_b1,bench_workload_start_ns,44553
hpe_b1,cell_area_um2,19907.7
hpe_b1,core_area_um2,55808
hpe_b1,die_area_um2,57885.2
hpe_b1,excepted_endpoints,352
hpe_b1,exceptions,14
hpe_b1,hold_slack_ns,0.004746
hpe_b1,max_delays_ns,0.833
hpe_b1,period_ns,0.833
hpe_b1,power_mw,106.249
hpe_b1,setup_slack_ns,0.03106
hpe_b1,synth_cells,89736
hpe_b1,timed_endpoints,114932
hpe_b1,wire_length_um,1.48387e+06
