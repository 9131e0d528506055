# Cluster global route

source flow/common/open.tcl
source flow/common/report.tcl
source flow/cluster/macro_report.tcl
set reports $::env(BLOCK_DIR)/reports
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clock trunks on M6 and M7; M8 and M9 carry the supply alone
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.2

# Route, and stop on any overflow
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again with the tree's mean arrival, now on routed wire estimates
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_macros 6_grt_before_repair

# Repair what the routed wires broke, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
# Hold repair pads only the ends that miss, as at the clock tree
set hold_args [expr {[info exists ::env(HOLD_TOOL_ARGS)] ? $::env(HOLD_TOOL_ARGS) : ""}]
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold {*}$hold_args
}
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

report_stage 6_grt
report_macros 6_grt
write_db $::env(OUTPUT).odb
