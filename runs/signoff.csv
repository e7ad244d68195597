name,figure,value
dir_slice,bench_ack_latency_cycles,4
dir_slice,bench_evict_per_kcycle,507
dir_slice,bench_req_latency_cycles,12
dir_slice,bench_req_per_kcycle,1000
dir_slice,cell_area_um2,9472.66
dir_slice,core_area_um2,35720.3
dir_slice,die_area_um2,35778.4
dir_slice,excepted_endpoints,0
dir_slice,exceptions,4
dir_slice,hold_slack_ns,0.001637
dir_slice,period_ns,1
dir_slice,power_mw,45.7551
dir_slice,setup_slack_ns,-0.240548
dir_slice,synth_cells,60941
dir_slice,timed_endpoints,34462
dir_slice,wire_length_um,736812
