name,figure,value
ldpc_cluster,bench_config_latest_old_ns,5.3
ldpc_cluster,bench_idle_from_ns,202.5
ldpc_cluster,bench_idle_to_ns,802.5
ldpc_cluster,bench_quarter_from_ns,147.5
ldpc_cluster,bench_quarter_to_ns,915.5
ldpc_cluster,bench_sram_enable_pct_quarter,6.25
ldpc_cluster,bench_values_per_cycle,56.89
ldpc_cluster,bench_workload_from_ns,103.5
ldpc_cluster,bench_workload_to_ns,1255.5
ldpc_cluster,cell_area_um2,2989.26
ldpc_cluster,core_area_um2,98130.8
ldpc_cluster,die_area_um2,99850.5
ldpc_cluster,excepted_endpoints,567
ldpc_cluster,exceptions,9
ldpc_cluster,hold_slack_ns,0.008231
ldpc_cluster,max_delays_ns,1.5
ldpc_cluster,period_ns,1
ldpc_cluster,power_mw,81.6308
ldpc_cluster,setup_slack_ns,0.023394
ldpc_cluster,synth_cells,13107
ldpc_cluster,timed_endpoints,22125
ldpc_cluster,wire_length_um,315828
ldpc_cluster_eco1,bench_config_latest_old_ns,5.3
ldpc_cluster_eco1,bench_idle_from_ns,202.5
ldpc_cluster_eco1,bench_idle_to_ns,802.5
ldpc_cluster_eco1,bench_quarter_from_ns,147.5
ldpc_cluster_eco1,bench_quarter_to_ns,915.5
ldpc_cluster_eco1,bench_sram_enable_pct_quarter,6.25
ldpc_cluster_eco1,bench_values_per_cycle,56.89
ldpc_cluster_eco1,bench_workload_from_ns,103.5
ldpc_cluster_eco1,bench_workload_to_ns,1255.5
ldpc_cluster_eco1,cell_area_um2,3048.53
ldpc_cluster_eco1,core_area_um2,98130.8
ldpc_cluster_eco1,die_area_um2,99850.5
ldpc_cluster_eco1,excepted_endpoints,695
ldpc_cluster_eco1,exceptions,9
ldpc_cluster_eco1,hold_slack_ns,0.007427
ldpc_cluster_eco1,max_delays_ns,1.5
ldpc_cluster_eco1,period_ns,1
ldpc_cluster_eco1,power_mw,81.6384
ldpc_cluster_eco1,setup_slack_ns,0.023353
ldpc_cluster_eco1,synth_cells,13426
ldpc_cluster_eco1,timed_endpoints,22509
ldpc_cluster_eco1,wire_length_um,320468
ldpc_tile,bench_cycles,1292
ldpc_tile,bench_cycles_per_frame,35
ldpc_tile,cell_area_um2,4433.87
ldpc_tile,core_area_um2,8377.74
ldpc_tile,die_area_um2,8777.82
ldpc_tile,excepted_endpoints,0
ldpc_tile,exceptions,2
ldpc_tile,hold_slack_ns,0.012903
ldpc_tile,period_ns,1
ldpc_tile,power_mw,7.10651
ldpc_tile,setup_slack_ns,0.009848
ldpc_tile,synth_cells,31892
ldpc_tile,timed_endpoints,10656
ldpc_tile,wire_length_um,264013
