name,figure,value
blesbok_tcs,bench_latency_cycles,18.07
blesbok_tcs,bench_throughput_pct,100
blesbok_tcs,bench_workload_from_ns,917591
blesbok_tcs,bench_workload_to_ns,936791
blesbok_tcs,cell_area_um2,683553
blesbok_tcs,core_area_um2,2.28614e+06
blesbok_tcs,die_area_um2,5.00757e+06
blesbok_tcs,excepted_endpoints,9020
blesbok_tcs,exceptions,13
blesbok_tcs,hold_slack_ns,0.066814
blesbok_tcs,max_delays_ns,27.5
blesbok_tcs,period_ns,7.5
blesbok_tcs,power_mw,95.5271
blesbok_tcs,setup_slack_ns,0.789099
blesbok_tcs,synth_cells,30265
blesbok_tcs,timed_endpoints,37290
blesbok_tcs,wire_length_um,3.47615e+06
blesbok_tcs_eco,bench_latency_cycles,18.07
blesbok_tcs_eco,bench_throughput_pct,100
blesbok_tcs_eco,bench_workload_from_ns,917591
blesbok_tcs_eco,bench_workload_to_ns,936791
blesbok_tcs_eco,cell_area_um2,683553
blesbok_tcs_eco,cells_changed,0
blesbok_tcs_eco,core_area_um2,2.28614e+06
blesbok_tcs_eco,die_area_um2,5.00757e+06
blesbok_tcs_eco,excepted_endpoints,9020
blesbok_tcs_eco,exceptions,13
blesbok_tcs_eco,hold_slack_ns,0.066973
blesbok_tcs_eco,max_delays_ns,27.5
blesbok_tcs_eco,period_ns,7.5
blesbok_tcs_eco,power_mw,95.5167
blesbok_tcs_eco,setup_slack_ns,0.772491
blesbok_tcs_eco,synth_cells,30290
blesbok_tcs_eco,timed_endpoints,37290
blesbok_tcs_eco,touched_pct,0
blesbok_tcs_eco,wire_length_um,3.47857e+06
blesbok_tcs_eco_b,bench_latency_cycles,18.07
blesbok_tcs_eco_b,bench_throughput_pct,100
blesbok_tcs_eco_b,bench_workload_from_ns,917591
blesbok_tcs_eco_b,bench_workload_to_ns,936791
blesbok_tcs_eco_b,cell_area_um2,683553
blesbok_tcs_eco_b,cells_changed,0
blesbok_tcs_eco_b,core_area_um2,2.28614e+06
blesbok_tcs_eco_b,die_area_um2,5.00757e+06
blesbok_tcs_eco_b,excepted_endpoints,9022
blesbok_tcs_eco_b,exceptions,13
blesbok_tcs_eco_b,hold_slack_ns,0.066973
blesbok_tcs_eco_b,max_delays_ns,27.5
blesbok_tcs_eco_b,period_ns,7.5
blesbok_tcs_eco_b,power_mw,95.5304
blesbok_tcs_eco_b,setup_slack_ns,0.772721
blesbok_tcs_eco_b,synth_cells,31906
blesbok_tcs_eco_b,timed_endpoints,37294
blesbok_tcs_eco_b,touched_pct,0
blesbok_tcs_eco_b,wire_length_um,3.48129e+06
