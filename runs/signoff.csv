name,figure,value
dir_slice,bench_ack_latency_cycles,4
dir_slice,bench_evict_per_kcycle,496
dir_slice,bench_req_latency_cycles,12
dir_slice,bench_req_per_kcycle,1000
dir_slice,cell_area_um2,8372.9
dir_slice,core_area_um2,33875.4
dir_slice,die_area_um2,34153.5
dir_slice,excepted_endpoints,0
dir_slice,exceptions,4
dir_slice,hold_slack_ns,-0.018019
dir_slice,period_ns,1
dir_slice,power_mw,45.9078
dir_slice,setup_slack_ns,-0.099344
dir_slice,synth_cells,51857
dir_slice,timed_endpoints,32746
dir_slice,wire_length_um,716173
sifaka_dir,bench_ack_latency_cycles,4
sifaka_dir,bench_evict_per_kcycle,496
sifaka_dir,bench_req_latency_cycles,12
sifaka_dir,bench_req_per_kcycle,1000
sifaka_dir,cell_area_um2,6353.75
sifaka_dir,core_area_um2,309247
sifaka_dir,die_area_um2,309358
sifaka_dir,excepted_endpoints,508
sifaka_dir,exceptions,24
sifaka_dir,hold_slack_ns,-0.021688
sifaka_dir,max_delays_ns,11
sifaka_dir,period_ns,1
sifaka_dir,power_mw,374.376
sifaka_dir,setup_slack_ns,-0.075812
sifaka_dir,synth_cells,20805
sifaka_dir,timed_endpoints,35842
sifaka_dir,wire_length_um,895175
