# Router violation stop, one case

source flow/common/route_steps.tcl

# Count the report's violations and stop as a route stage would
set violations [count_router_violations $::env(REPORT)]
puts "case: $violations violations in $::env(REPORT)"
stop_on_router_violations epc_cluster $violations $::env(REPORT) $::env(PENDING)
puts "case: route goes on"
