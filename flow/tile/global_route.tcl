# Tile global route

source flow/common/open.tcl
source flow/common/report.tcl
set reports $::env(BLOCK_DIR)/reports
set_propagated_clock [all_clocks]

# Signals on M2 to M6 as in the floorplan, clock trunks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Route, and stop on any overflow
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again with the tree's mean arrival, now on routed wire estimates
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair what the routed wires broke, and route the changed nets again. Hold kept its margin from
# the tree stage, so it is repaired only where it now misses.
global_route -start_incremental
repair_design
repair_timing -setup
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold
}
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas on the global routes. The kit's LEF has no antenna rules, so this finds nothing on ASAP7.
repair_antennas
check_antennas -report_file $reports/6_grt_antennas.txt

report_stage 6_grt
write_db $::env(OUTPUT).odb
