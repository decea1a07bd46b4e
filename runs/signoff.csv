name,figure,value
hpe,bench_cycles,73869
hpe,bench_cycles_per_header,32
hpe,bench_workload_end_ns,49867
hpe,bench_workload_start_ns,44553
hpe,cell_area_um2,19788.8
hpe,core_area_um2,55808
hpe,die_area_um2,57885.2
hpe,excepted_endpoints,360
hpe,exceptions,14
hpe,hold_slack_ns,0.004347
hpe,max_delays_ns,0.833
hpe,period_ns,0.833
hpe,power_mw,106.744
hpe,setup_slack_ns,0.03359
hpe,synth_cells,89419
hpe,timed_endpoints,114862
hpe,wire_length_um,1.45576e+06
hpe_b0,bench_cycles,73869
hpe_b0,bench_cycles_per_header,32
hpe_b0,bench_workload_end_ns,49867
hpe_b0,bench_workload_start_ns,44553
hpe_b0,cell_area_um2,19795.2
hpe_b0,changed_cells,86
hpe_b0,core_area_um2,55808
hpe_b0,die_area_um2,57885.2
hpe_b0,excepted_endpoints,360
hpe_b0,exceptions,14
hpe_b0,hold_slack_ns,0.00514
hpe_b0,max_delays_ns,0.833
hpe_b0,period_ns,0.833
hpe_b0,power_mw,106.745
hpe_b0,setup_slack_ns,0.03359
hpe_b0,synth_cells,89419
hpe_b0,timed_endpoints,114862
hpe_b0,wire_length_um,1.45607e+06
hpe_b1,bench_cycles,73869
hpe_b1,bench_cycles_per_header,32
hpe_b1,bench_workload_end_ns,49867
hpe_b1,bench_workload_start_ns,44553
hpe_b1,cell_area_um2,19795.2
hpe_b1,core_area_um2,55808
hpe_b1,die_area_um2,57885.2
hpe_b1,excepted_endpoints,360
hpe_b1,exceptions,14
hpe_b1,hold_slack_ns,0.0052
hpe_b1,max_delays_ns,0.833
hpe_b1,period_ns,0.833
hpe_b1,power_mw,106.746
hpe_b1,setup_slack_ns,0.03359
hpe_b1,synth_cells,90422
hpe_b1,timed_endpoints,114868
hpe_b1,wire_length_um,1.45665e+06
