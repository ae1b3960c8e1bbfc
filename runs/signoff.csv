name,figure,value
tdr_tile,bench_axi_access_cycles_max,52
tdr_tile,bench_cycles,1251
tdr_tile,bench_random_read_gbps,140.6
tdr_tile,bench_random_write_gbps,157.5
tdr_tile,bench_read_gbps,288
tdr_tile,bench_read_latency_cycles,5
tdr_tile,bench_workload_from_ns,211.36
tdr_tile,bench_workload_to_ns,1100.36
tdr_tile,bench_write_gbps,288
tdr_tile,bench_write_latency_cycles,5
tdr_tile,cell_area_um2,11225.4
tdr_tile,core_area_um2,19414.9
tdr_tile,die_area_um2,20038.7
tdr_tile,excepted_endpoints,0
tdr_tile,exceptions,1
tdr_tile,hold_slack_ns,0.001907
tdr_tile,period_ns,0.889
tdr_tile,power_mw,39.6596
tdr_tile,setup_slack_ns,0.003078
tdr_tile,synth_cells,59055
tdr_tile,timed_endpoints,82320
tdr_tile,wire_length_um,550487
tdr_top,bench_axi_access_cycles_max,52
tdr_top,bench_cycles,1251
tdr_top,bench_random_read_gbps,140.6
tdr_top,bench_random_write_gbps,157.5
tdr_top,bench_read_gbps,288
tdr_top,bench_read_latency_cycles,5
tdr_top,bench_workload_from_ns,211.36
tdr_top,bench_workload_to_ns,1100.36
tdr_top,bench_write_gbps,288
tdr_top,bench_write_latency_cycles,5
tdr_top,cell_area_um2,15112.9
tdr_top,core_area_um2,269576
tdr_top,die_area_um2,269671
tdr_top,excepted_endpoints,268
tdr_top,exceptions,9
tdr_top,hold_slack_ns,0.006516
tdr_top,max_delays_ns,0.889
tdr_top,multicycles,3
tdr_top,period_ns,0.889
tdr_top,power_mw,409.263
tdr_top,setup_slack_ns,0.003023
tdr_top,synth_cells,15308
tdr_top,timed_endpoints,86843
tdr_top,wire_length_um,2.47752e+06
