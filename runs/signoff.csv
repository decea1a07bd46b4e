name,figure,value
hpe,bench_cycles,73881
hpe,bench_cycles_per_header,32
hpe,bench_workload_end_ns,49868
hpe,bench_workload_start_ns,44553
hpe,cell_area_um2,19691.9
hpe,core_area_um2,55808
hpe,die_area_um2,57885.2
hpe,excepted_endpoints,352
hpe,exceptions,14
hpe,hold_slack_ns,0.005732
hpe,max_delays_ns,0.833
hpe,period_ns,0.833
hpe,power_mw,105.661
hpe,setup_slack_ns,0.022791
hpe,synth_cells,89892
hpe,timed_endpoints,114622
hpe,wire_length_um,1.48391e+06
hpe_b0,bench_cycles,73881
hpe_b0,bench_cycles_per_header,32
hpe_b0,bench_workload_end_ns,49868
hpe_b0,bench_workload_start_ns,44553
hpe_b0,cell_area_um2,19695.7
hpe_b0,changed_cells,52
hpe_b0,core_area_um2,55808
hpe_b0,die_area_um2,57885.2
hpe_b0,excepted_endpoints,352
hpe_b0,exceptions,14
hpe_b0,hold_slack_ns,0.000738
hpe_b0,max_delays_ns,0.833
hpe_b0,period_ns,0.833
hpe_b0,power_mw,105.662
hpe_b0,setup_slack_ns,0.021974
hpe_b0,synth_cells,89892
hpe_b0,timed_endpoints,114622
hpe_b0,wire_length_um,1.48394e+06
