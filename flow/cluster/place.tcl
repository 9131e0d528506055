# Cluster placement

source flow/common/open.tcl
set block [ord::get_db_block]
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports
set_wire_rc -clock -layer M5

# Check that the tiles and SRAMs are held where the floorplan put them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
}

# Path groups for the reports: tile and SRAM interfaces apart from the clocks' own paths
set tiles [get_cells -filter "ref_name == epc_tile" *]
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
group_path -name sram_to_tile -from $srams -to $tiles
group_path -name from_sram -from $srams
group_path -name to_sram -to $srams
group_path -name from_tile -from $tiles
group_path -name to_tile -to $tiles
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the chains by location, then place the new wiring
source flow/cluster/scan_chains.tcl
global_placement -timing_driven -density 0.60 -incremental

# Port buffers, and the fan-out of the test ports that case analysis holds
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
set scan_enable_net [get_nets -of_objects [get_ports scan_en]]
puts "place: scan_en drives [llength [get_pins -of_objects $scan_enable_net -filter {direction == input}]] pins through its first stage"
detailed_placement

# Setup repair at the slow corner, with the fast one loaded
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports/4_place_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $reports/4_place_groups.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/4_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area > $reports/4_place_area.txt

# Count the threshold mix and the utilization
set cells 0
set fast 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $inst_area}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
    set area [expr {$area + $inst_area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [format "cells %d area %.1f macros %.1f core %.1f utilization %.3f slvt_share %.3f wns %.1f tns %.1f hold %.1f" \
    $cells $area $macro_area $core_area [expr {($area + $macro_area) / $core_area}] \
    [expr {double($fast) / $cells}] [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "place: $summary"
set channel [open $::env(OUTPUT).summary.txt w]
puts $channel $summary
close $channel

write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
write_db $::env(OUTPUT).odb

# Estimate the routing demand of this placement; the routes are not kept
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
