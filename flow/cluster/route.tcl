# Cluster detailed route

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/route_steps.tcl
source flow/cluster/macro_report.tcl
set reports $::env(BLOCK_DIR)/reports
set_propagated_clock [all_clocks]

# Route on the guides that the global route left in the database
set_routing_layers -signal M2-M7 -clock M6-M7
set violations [route_in_detail $reports/7_route_drc.rpt M7]

# Fill, write, extract and time the routed cluster
write_routed_layout
report_stage 7_route
report_macros 7_route

# Add the router's violations to the summary
set channel [open $::env(OUTPUT).summary.txt a]
puts $channel "router violations $violations"
close $channel

# Stop on violations that signoff/pending does not list. The layout is written first, so that
# its DEF shows where they lie.
stop_on_router_violations epc_cluster $violations $reports/7_route_drc.rpt signoff/pending
