name,figure,value
acu_slice,bench_latency_cycles,10
acu_slice,bench_requests_per_cycle,4
acu_slice,bench_workload_end_ns,7686
acu_slice,bench_workload_start_ns,5686
acu_slice,cell_area_um2,4836.64
acu_slice,core_area_um2,13534.1
acu_slice,die_area_um2,14043.5
acu_slice,excepted_endpoints,1502
acu_slice,exceptions,8
acu_slice,hold_slack_ns,-0.006695
acu_slice,max_delays_ns,1
acu_slice,period_ns,1
acu_slice,power_mw,48.9956
acu_slice,setup_slack_ns,-0.002929
acu_slice,synth_cells,22874
acu_slice,timed_endpoints,25681
acu_slice,wire_length_um,349570
acu_top,bench_latency_cycles,10
acu_top,bench_requests_per_cycle,4
acu_top,bench_workload_end_ns,7686
acu_top,bench_workload_start_ns,5686
acu_top,cell_area_um2,10489.3
acu_top,core_area_um2,172594
acu_top,die_area_um2,175495
acu_top,excepted_endpoints,2440
acu_top,exceptions,22
acu_top,hold_slack_ns,0.007085
acu_top,max_delays_ns,16
acu_top,period_ns,1
acu_top,power_mw,435.773
acu_top,setup_slack_ns,0.005183
acu_top,synth_cells,29327
acu_top,timed_endpoints,94748
acu_top,wire_length_um,1.66049e+06
