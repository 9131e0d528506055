# Tile placement

source flow/common/open.tcl
set block [ord::get_db_block]
set reports $::env(BLOCK_DIR)/reports
file mkdir $reports

# Path groups for the reports
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

# Global placement
global_placement -timing_driven -routability_driven -density 0.70

# Move every clock gate to the centre of the registers that it drives. The placer weights no
# clock net, and left the gates of far lanes together near the middle of the tile.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr sinks
        }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
}

# Stitch eight chains by location
set scan_inputs [lsort -dictionary [lmap port [get_ports {scan_in[*]}] {get_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports {scan_out[*]}] {get_name $port}]]
set scan_exclude {}
set scan_buffer BUFx2_ASAP7_75t_L
source flow/common/scan_stitch.tcl

# Buffer the ports, then the nets over their limits, scan_en with its 6,400 loads among them
estimate_parasitics -placement
buffer_ports
repair_design

# Report the buffer tree that now drives scan_en
set level_nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set widest 0
while {[llength $level_nets]} {
    set next_nets {}
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next_nets [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level_nets $next_nets
    incr levels
}
puts "place: scan_en reaches its loads through $levels levels of $buffers buffers, at most $widest loads a net"

# Connect the supplies of the cells added since the grid
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner, with the fast one loaded
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_worst_slack -max > $reports/4_place_wns.txt
report_tns > $reports/4_place_tns.txt
report_worst_slack -min > $reports/4_place_hold.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/4_place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_place_hold_paths.txt
report_design_area > $reports/4_place_area.txt

# Count the threshold mix and the utilization
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fast 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [format "cells %d area %.1f core %.1f utilization %.3f slvt_share %.3f wns %.3f tns %.3f hold %.3f" \
    $cells $area $core_area [expr {$area / $core_area}] [expr {double($fast) / $cells}] \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "place: $summary"
set channel [open $::env(OUTPUT).summary.txt w]
puts $channel $summary
close $channel

write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
write_db $::env(OUTPUT).odb
