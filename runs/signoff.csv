name,figure,value
blesbok_tcs,bench_latency_cycles,18.07
blesbok_tcs,bench_throughput_pct,100
blesbok_tcs,bench_workload_from_ns,917590
blesbok_tcs,bench_workload_to_ns,936790
blesbok_tcs,cell_area_um2,683396
blesbok_tcs,core_area_um2,2.28614e+06
blesbok_tcs,die_area_um2,5.00757e+06
blesbok_tcs,excepted_endpoints,9604
blesbok_tcs,exceptions,13
blesbok_tcs,hold_slack_ns,0.099346
blesbok_tcs,max_delays_ns,27.5
blesbok_tcs,period_ns,7.5
blesbok_tcs,power_mw,30.5474
blesbok_tcs,setup_slack_ns,0.175941
blesbok_tcs,synth_cells,30483
blesbok_tcs,timed_endpoints,38486
blesbok_tcs,wire_length_um,4.11259e+06
