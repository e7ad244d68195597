name,figure,value
dir_slice,bench_ack_latency_cycles,4
dir_slice,bench_evict_per_kcycle,507
dir_slice,bench_req_latency_cycles,12
dir_slice,bench_req_per_kcycle,1000
dir_slice,cell_area_um2,8467.95
dir_slice,core_area_um2,33875.4
dir_slice,die_area_um2,34153.5
dir_slice,excepted_endpoints,0
dir_slice,exceptions,4
dir_slice,hold_slack_ns,-0.025157
dir_slice,period_ns,1
dir_slice,power_mw,45.5633
dir_slice,setup_slack_ns,-0.212837
dir_slice,synth_cells,52499
dir_slice,timed_endpoints,32198
dir_slice,wire_length_um,732213
