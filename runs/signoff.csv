name,figure,value
tracker_part,bench_cycles,1000
tracker_part,bench_latency_max_cycles,69
tracker_part,bench_latency_min_cycles,69
tracker_part,bench_throughput_bits_per_cycle,1536
tracker_part,cell_area_um2,4301.99
tracker_part,core_area_um2,9987.42
tracker_part,die_area_um2,10428.1
tracker_part,excepted_endpoints,0
tracker_part,exceptions,2
tracker_part,hold_slack_ns,0.004761
tracker_part,period_ns,0.9259
tracker_part,power_mw,29.3358
tracker_part,setup_slack_ns,0.016347
tracker_part,synth_cells,25757
tracker_part,timed_endpoints,17910
tracker_part,wire_length_um,131001
