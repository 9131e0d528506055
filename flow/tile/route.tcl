# Tile detailed route

source flow/common/open.tcl
source flow/common/report.tcl
set reports $::env(BLOCK_DIR)/reports
set_propagated_clock [all_clocks]

# Route on the guides that the global route left in the database
set_routing_layers -signal M2-M6 -clock M4-M6
file delete $reports/7_route_drc.rpt
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Stop on any violation that the router left; a clean route leaves the report empty
if {![file exists $reports/7_route_drc.rpt]} {
    error "route: the router wrote no report of violations"
}
set channel [open $reports/7_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $violations violations left"
if {$violations > 0} {
    error "route: $violations violations left, see $reports/7_route_drc.rpt"
}

# Fill the gaps in the rows. Plain fillers have no metal but the rails, so they cannot break
# spacing to the wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the layout ahead of extraction, which drops the router's patches from the database. The
# DEF and the netlist follow the database, so that make finds them newer.
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::env(OUTPUT).v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 7_route
