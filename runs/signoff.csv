name,figure,value
blesbok_tcs,bench_latency_cycles,18.07
blesbok_tcs,bench_throughput_pct,100
blesbok_tcs,bench_workload_from_ns,917591
blesbok_tcs,bench_workload_to_ns,936791
blesbok_tcs,cell_area_um2,800753
blesbok_tcs,core_area_um2,2.28614e+06
blesbok_tcs,die_area_um2,5.00757e+06
blesbok_tcs,excepted_endpoints,9064
blesbok_tcs,exceptions,13
blesbok_tcs,hold_slack_ns,0.0629
blesbok_tcs,max_delays_ns,27.5
blesbok_tcs,period_ns,7.5
blesbok_tcs,power_mw,97.352
blesbok_tcs,setup_slack_ns,1.0081
blesbok_tcs,synth_cells,32499
blesbok_tcs,timed_endpoints,45196
blesbok_tcs,wire_length_um,3.67186e+06
blesbok_tcs_eco,bench_latency_cycles,18.07
blesbok_tcs_eco,bench_throughput_pct,100
blesbok_tcs_eco,bench_workload_from_ns,917591
blesbok_tcs_eco,bench_workload_to_ns,936791
blesbok_tcs_eco,cell_area_um2,800753
blesbok_tcs_eco,cells_changed,0
blesbok_tcs_eco,core_area_um2,2.28614e+06
blesbok_tcs_eco,die_area_um2,5.00757e+06
blesbok_tcs_eco,excepted_endpoints,9064
blesbok_tcs_eco,exceptions,13
blesbok_tcs_eco,hold_slack_ns,0.060791
blesbok_tcs_eco,max_delays_ns,27.5
blesbok_tcs_eco,period_ns,7.5
blesbok_tcs_eco,power_mw,97.3413
blesbok_tcs_eco,setup_slack_ns,1.008
blesbok_tcs_eco,synth_cells,32535
blesbok_tcs_eco,timed_endpoints,45196
blesbok_tcs_eco,touched_pct,0
blesbok_tcs_eco,wire_length_um,3.67385e+06
blesbok_tcs_eco_b,bench_latency_cycles,18.07
blesbok_tcs_eco_b,bench_throughput_pct,100
blesbok_tcs_eco_b,bench_workload_from_ns,917591
blesbok_tcs_eco_b,bench_workload_to_ns,936791
blesbok_tcs_eco_b,cell_area_um2,800753
blesbok_tcs_eco_b,cells_changed,0
blesbok_tcs_eco_b,core_area_um2,2.28614e+06
blesbok_tcs_eco_b,die_area_um2,5.00757e+06
blesbok_tcs_eco_b,excepted_endpoints,9066
blesbok_tcs_eco_b,exceptions,13
blesbok_tcs_eco_b,hold_slack_ns,0.060779
blesbok_tcs_eco_b,max_delays_ns,27.5
blesbok_tcs_eco_b,period_ns,7.5
blesbok_tcs_eco_b,power_mw,97.3577
blesbok_tcs_eco_b,setup_slack_ns,1.00931
blesbok_tcs_eco_b,synth_cells,34085
blesbok_tcs_eco_b,timed_endpoints,45200
blesbok_tcs_eco_b,touched_pct,0
blesbok_tcs_eco_b,wire_length_um,3.67623e+06
