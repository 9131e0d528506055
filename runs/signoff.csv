name,figure,value
epc_cluster,bench_cycles,23193
epc_cluster,bench_cycles_per_emulated_clock,256
epc_cluster,bench_evaluations_per_cycle,192
epc_cluster,bench_workload_end_ns,20038
epc_cluster,bench_workload_start_ns,17743
epc_cluster,cell_area_um2,10750.1
epc_cluster,core_area_um2,323285
epc_cluster,die_area_um2,325753
epc_cluster,excepted_endpoints,78
epc_cluster,exceptions,9
epc_cluster,hold_slack_ns,0.00108
epc_cluster,max_delays_ns,0.9
epc_cluster,period_ns,0.9
epc_cluster,power_mw,386.847
epc_cluster,setup_slack_ns,0.072214
epc_cluster,synth_cells,46545
epc_cluster,timed_endpoints,119464
epc_cluster,wire_length_um,2.56458e+06
epc_tile,bench_cycles,23216
epc_tile,bench_cycles_per_emulated_clock,256
epc_tile,bench_evaluations_per_cycle,192
epc_tile,bench_workload_end_ns,20038
epc_tile,bench_workload_start_ns,17743
epc_tile,cell_area_um2,6077.24
epc_tile,core_area_um2,8967.28
epc_tile,die_area_um2,9405.85
epc_tile,excepted_endpoints,0
epc_tile,exceptions,2
epc_tile,hold_slack_ns,0.005675
epc_tile,period_ns,0.9
epc_tile,power_mw,17.5967
epc_tile,setup_slack_ns,0.051074
epc_tile,synth_cells,36250
epc_tile,timed_endpoints,26102
epc_tile,wire_length_um,252640
