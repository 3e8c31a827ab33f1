name,figure,value
ldpc_tile,bench_cycles,1292
ldpc_tile,bench_cycles_per_frame,35
ldpc_tile,cell_area_um2,4433.87
ldpc_tile,core_area_um2,8377.74
ldpc_tile,die_area_um2,8777.82
ldpc_tile,excepted_endpoints,0
ldpc_tile,exceptions,2
ldpc_tile,hold_slack_ns,0.012755
ldpc_tile,period_ns,1
ldpc_tile,power_mw,7.10654
ldpc_tile,setup_slack_ns,0.009848
ldpc_tile,synth_cells,31892
ldpc_tile,timed_endpoints,10656
ldpc_tile,wire_length_um,264014
