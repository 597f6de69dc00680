name,figure,value
fcl_shard,bench_fill_first_failed_pct,71.55
fcl_shard,bench_header_interval_cycles,4
fcl_shard,bench_insert_interval_cycles,16
fcl_shard,bench_latency_cycles,14
fcl_shard,bench_mbist_cycles,3261
fcl_shard,bench_report_limited_insert_interval_cycles,16
fcl_shard,bench_shortframe_insert_cycles,458
fcl_shard,bench_workload_end_ns,13256
fcl_shard,bench_workload_start_ns,5760
fcl_shard,cell_area_um2,5783.33
fcl_shard,core_area_um2,38316.2
fcl_shard,die_area_um2,39181.7
fcl_shard,excepted_endpoints,0
fcl_shard,exceptions,2
fcl_shard,hold_slack_ns,0.009827
fcl_shard,period_ns,0.937
fcl_shard,power_mw,89.9727
fcl_shard,setup_slack_ns,0.001068
fcl_shard,synth_cells,31308
fcl_shard,timed_endpoints,58220
fcl_shard,wire_length_um,626669
fcl_top,bench_fill_first_failed_pct,71.55
fcl_top,bench_header_interval_cycles,4
fcl_top,bench_insert_interval_cycles,16
fcl_top,bench_latency_cycles,14
fcl_top,bench_mbist_cycles,3261
fcl_top,bench_report_limited_insert_interval_cycles,16
fcl_top,bench_shortframe_insert_cycles,458
fcl_top,bench_workload_end_ns,13256
fcl_top,bench_workload_start_ns,5760
fcl_top,cell_area_um2,7558.45
fcl_top,core_area_um2,379346
fcl_top,die_area_um2,390211
fcl_top,excepted_endpoints,1844
fcl_top,exceptions,13
fcl_top,hold_slack_ns,0.009447
fcl_top,max_delays_ns,55.748
fcl_top,period_ns,0.937
fcl_top,power_mw,758.425
fcl_top,setup_slack_ns,0.015719
fcl_top,synth_cells,38769
fcl_top,timed_endpoints,86682
fcl_top,wire_length_um,886235
