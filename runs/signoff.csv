name,figure,value
epc_tile,bench_cycles,23216
epc_tile,bench_cycles_per_emulated_clock,256
epc_tile,bench_evaluations_per_cycle,192
epc_tile,bench_workload_end_ns,20038
epc_tile,bench_workload_start_ns,17743
epc_tile,cell_area_um2,6384.92
epc_tile,core_area_um2,8967.28
epc_tile,die_area_um2,9405.85
epc_tile,excepted_endpoints,0
epc_tile,exceptions,2
epc_tile,hold_slack_ns,0.004961
epc_tile,period_ns,0.9
epc_tile,power_mw,25.5223
epc_tile,setup_slack_ns,0.069915
epc_tile,synth_cells,38930
epc_tile,timed_endpoints,25814
epc_tile,wire_length_um,260172
