# Tile floorplan

source flow/common/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the cell area as it stands after the scan swap
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Keep the outline frozen with the RTL: the netlist of that time with its scan flops at 64%
# utilization in a core twice as wide as tall, 2,480 sites by 248 rows (133.92 x 66.96 um)
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows 248
set sites 2480
set core_area [expr {$rows * $row_height * $sites * $site_width}]
puts "floorplan: cells [format %.1f $cell_area] um2 with scan flops, core $sites sites x $rows rows,\
    [format %.1f [expr {100 * $cell_area / $core_area}]]% utilized"

# Keep four rows between core and die for the pins and the row ends
set margin [expr {4 * $row_height}]
initialize_floorplan -site [$site getName] -rows $rows -sites $sites -core_space $margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

# Signals stay on M2 to M6, over the pins and rails of M1
set_routing_layers -signal M2-M6

# Well taps within the kit's distance, and at the row ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]

# Instruction pins on the north edge, each lane's 64 above its own column, west to east, all on
# M5 tracks. A second layer would leave the mirrored copies at the cluster off one of the two
# track grids, since the platform's M3 and M5 grids share no mirror axis.
set instruction_bits [llength [get_ports {instr_word[*]}]]
set lanes [expr {$instruction_bits / 64}]
set column [expr {$core_width / $lanes}]
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
puts "floorplan: $lanes lanes in columns of [format %.2f $column] um, M5 tracks every [format %.3f [expr {double($m5_step) / $dbu}]] um"

# Snap each pin to the nearest free track east of the previous one
set last_track -1
for {set bit 0} {$bit < $instruction_bits} {incr bit} {
    set lane [expr {$bit / 64}]
    set slot [expr {$bit % 64}]
    set x [expr {$core_left + $lane * $column + ($slot + 0.5) * $column / 64}]
    set track [expr {max($last_track + 1, round(($x * $dbu - $m5_origin) / double($m5_step)))}]
    set last_track $track
    set x [expr {($m5_origin + $track * $m5_step) / double($dbu)}]
    place_pin -pin_name "instr_word\[$bit\]" -layer M5 -location [list $x $die_top] -force_to_die_boundary
}

# East edge: inputs from the sequencer and crossbar, the clock in the middle, then the outputs
proc port_names {ports} {
    lsort -dictionary [lmap port $ports {get_name $port}]
}
set scan_inputs [port_names [get_ports {scan_in[*]}]]
set scan_outputs [port_names [get_ports {scan_out[*]}]]
set clock_ports [port_names [get_ports clk]]
set east_inputs {}
foreach name [port_names [all_inputs]] {
    if {![string match instr_word* $name] && $name ni $scan_inputs && $name ni $clock_ports} {
        lappend east_inputs $name
    }
}
set east_outputs {}
foreach name [port_names [all_outputs]] {
    if {$name ni $scan_outputs} {
        lappend east_outputs $name
    }
}
set others [concat $east_inputs $clock_ports $east_outputs]

# Give chain i a band of its own along the edge, its output a quarter up the band and its
# input three quarters up, where the stitching starts and ends it
set chains [llength $scan_inputs]
set east {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $others] / $chains}]
    set last [expr {($chain + 1) * [llength $others] / $chains}]
    set quarter [expr {$first + ($last - $first) / 4}]
    set three_quarters [expr {$first + 3 * ($last - $first) / 4}]
    lappend east {*}[lrange $others $first [expr {$quarter - 1}]] [lindex $scan_outputs $chain]
    lappend east {*}[lrange $others $quarter [expr {$three_quarters - 1}]] [lindex $scan_inputs $chain]
    lappend east {*}[lrange $others $three_quarters [expr {$last - 1}]]
}
set step [expr {$core_height / [llength $east]}]
set index 0
foreach name $east {
    set y [expr {$core_bottom + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer M4 -location [list $die_right $y] -force_to_die_boundary
    incr index
}
puts "floorplan: [llength $east] pins on the east edge, [format %.2f $step] um apart"

write_db $::env(OUTPUT).odb
