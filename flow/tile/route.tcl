# Tile detailed route

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/route_steps.tcl
set reports $::env(BLOCK_DIR)/reports
set_propagated_clock [all_clocks]

# Route on the guides that the global route left in the database, and stop on any violation
set_routing_layers -signal M2-M6 -clock M4-M6
set violations [route_in_detail $reports/7_route_drc.rpt M6]
if {$violations > 0} {
    error "route: $violations violations left, see $reports/7_route_drc.rpt"
}

# Fill, write, extract and time the routed tile
write_routed_layout
report_stage 7_route
