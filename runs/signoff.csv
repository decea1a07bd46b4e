name,figure,value
hpe,bench_cycles,73881
hpe,bench_cycles_per_header,32
hpe,bench_workload_end_ns,49868
hpe,bench_workload_start_ns,44553
hpe,cell_area_um2,20072.3
hpe,core_area_um2,55808
hpe,die_area_um2,57885.2
hpe,excepted_endpoints,352
hpe,exceptions,14
hpe,hold_slack_ns,0.005144
hpe,max_delays_ns,0.833
hpe,period_ns,0.833
hpe,power_mw,108.616
hpe,setup_slack_ns,0.034362
hpe,synth_cells,91281
hpe,timed_endpoints,116954
hpe,wire_length_um,1.49085e+06
hpe_b0,bench_cycles,73881
hpe_b0,bench_cycles_per_header,32
hpe_b0,bench_workload_end_ns,49868
hpe_b0,bench_workload_start_ns,44553
hpe_b0,cell_area_um2,20788.6
hpe_b0,changed_cells,87
hpe_b0,core_area_um2,55808
hpe_b0,die_area_um2,57885.2
hpe_b0,excepted_endpoints,352
hpe_b0,exceptions,14
hpe_b0,hold_slack_ns,0.004011
hpe_b0,max_delays_ns,0.833
hpe_b0,period_ns,0.833
hpe_b0,power_mw,110.259
hpe_b0,setup_slack_ns,0.043727
hpe_b0,synth_cells,91281
hpe_b0,timed_endpoints,116954
hpe_b0,wire_length_um,1.48196e+06
