name,figure,value
tracker,bench_cycles,1000
tracker,bench_latency_max_cycles,69
tracker,bench_latency_min_cycles,69
tracker,bench_throughput_bits_per_cycle,1536
tracker,cell_area_um2,2610.86
tracker,core_area_um2,99213.2
tracker,die_area_um2,101169
tracker,excepted_endpoints,264
tracker,exceptions,12
tracker,hold_slack_ns,0.011728
tracker,latency_spread_cycles,0
tracker,max_delays_ns,0.9259
tracker,period_ns,0.9259
tracker,power_mw,262.205
tracker,setup_slack_ns,0.007392
tracker,synth_cells,9403
tracker,timed_endpoints,20202
tracker,wire_length_um,246355
tracker_part,bench_cycles,1000
tracker_part,bench_latency_max_cycles,69
tracker_part,bench_latency_min_cycles,69
tracker_part,bench_throughput_bits_per_cycle,1536
tracker_part,cell_area_um2,5008.14
tracker_part,core_area_um2,9987.42
tracker_part,die_area_um2,10428.1
tracker_part,excepted_endpoints,0
tracker_part,exceptions,2
tracker_part,hold_slack_ns,0.016113
tracker_part,period_ns,0.9259
tracker_part,power_mw,31.2346
tracker_part,setup_slack_ns,0.021445
tracker_part,synth_cells,29463
tracker_part,timed_endpoints,19222
tracker_part,wire_length_um,150477
tracker_status,bench_cycles,1000
tracker_status,bench_latency_max_cycles,69
tracker_status,bench_latency_min_cycles,69
tracker_status,bench_throughput_bits_per_cycle,1536
tracker_status,cell_area_um2,2834.45
tracker_status,core_area_um2,99268.5
tracker_status,die_area_um2,101225
tracker_status,excepted_endpoints,264
tracker_status,exceptions,12
tracker_status,hold_slack_ns,0.018863
tracker_status,latency_spread_cycles,0
tracker_status,max_delays_ns,0.9259
tracker_status,period_ns,0.9259
tracker_status,power_mw,249.097
tracker_status,setup_slack_ns,0.007578
tracker_status,synth_cells,9403
tracker_status,timed_endpoints,20202
tracker_status,wire_length_um,253857
