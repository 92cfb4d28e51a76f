name,figure,value
blesbok_tcs,bench_latency_cycles,18.07
blesbok_tcs,bench_throughput_pct,100
blesbok_tcs,bench_workload_from_ns,917591
blesbok_tcs,bench_workload_to_ns,936791
blesbok_tcs,cell_area_um2,688242
blesbok_tcs,core_area_um2,2.28614e+06
blesbok_tcs,die_area_um2,5.00757e+06
blesbok_tcs,excepted_endpoints,9516
blesbok_tcs,exceptions,13
blesbok_tcs,hold_slack_ns,0.095846
blesbok_tcs,max_delays_ns,27.5
blesbok_tcs,period_ns,7.5
blesbok_tcs,power_mw,113.25
blesbok_tcs,setup_slack_ns,0.636921
blesbok_tcs,synth_cells,30937
blesbok_tcs,timed_endpoints,38882
blesbok_tcs,wire_length_um,3.64327e+06
blesbok_tcs_eco,bench_latency_cycles,18.07
blesbok_tcs_eco,bench_throughput_pct,100
blesbok_tcs_eco,bench_workload_from_ns,917591
blesbok_tcs_eco,bench_workload_to_ns,936791
blesbok_tcs_eco,cell_area_um2,688280
blesbok_tcs_eco,core_area_um2,2.28614e+06
blesbok_tcs_eco,die_area_um2,5.00757e+06
blesbok_tcs_eco,excepted_endpoints,9516
blesbok_tcs_eco,exceptions,13
blesbok_tcs_eco,hold_slack_ns,0.095846
blesbok_tcs_eco,max_delays_ns,27.5
blesbok_tcs_eco,period_ns,7.5
blesbok_tcs_eco,power_mw,113.247
blesbok_tcs_eco,setup_slack_ns,0.635445
blesbok_tcs_eco,synth_cells,29422
blesbok_tcs_eco,timed_endpoints,38882
blesbok_tcs_eco,touched_pct,0.00760553
blesbok_tcs_eco,wire_length_um,3.64693e+06
