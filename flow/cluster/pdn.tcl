# Cluster power grid

source flow/common/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps: a 50 um checkerboard centred on the die, VDD where column and row add up to an even number
set bump_pitch 50.0
set pad_width 20.0
set bump_columns [expr {int(($die_width - $pad_width) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $pad_width) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
puts [format "pdn: %d x %d bumps from %.2f %.2f" $bump_columns $bump_rows $bump_x0 $bump_y0]

# Top straps: under each bump pad lie four straps of either rail on M9, 2.5 um from those of the
# other rail, so that every bump lands on straps of its own net wherever it falls on the
# checkerboard. At a 10 um pitch the top dropped 2.5% of VDD at the tiles' supply nodes, mostly
# in spreading from the bumps over M8 and M9. Wide straps on M8 and M9 need 1.0 um of space.
set strap_pitch 5.0
set half_pitch [expr {$strap_pitch / 2.0}]
set top_width 1.4
set m9_offset [expr {fmod($bump_x0 - 7.5 - $top_width / 2.0, $strap_pitch)}]

# M8 straps clear of the tile grids' edges. On an M8 strap across such an edge, the top's stacked
# vias from M5 meet the tile grid's V7 cuts and break the cut spacing (480 router markers on the
# first layout of this grid). The straps are narrower than on M9, and their offset leaves the
# most room; pdngen centres a strap at the core's edge plus the offset.
set m8_width 1.2
set tile_halo 0.5
set core_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set tile_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "epc_tile"} continue
    set box [$inst getBBox]
    lappend tile_edges [expr {[$box yMin] / double($units) - $tile_halo}]
    lappend tile_edges [expr {[$box yMax] / double($units) + $tile_halo}]
}
set m8_clearance -1.0
for {set step 0} {$step < 250} {incr step} {
    set offset [expr {$step * $half_pitch / 250.0}]
    set clearance 1e9
    foreach edge $tile_edges {
        set phase [expr {fmod($edge - $core_y - $offset + 1000 * $half_pitch, $half_pitch)}]
        set clearance [expr {min($clearance, min($phase, $half_pitch - $phase) - $m8_width / 2.0)}]
    }
    if {$clearance > $m8_clearance} {
        set m8_clearance $clearance
        set m8_offset $offset
    }
}
puts [format "pdn: M8 offset %.3f, tile grid edges %.3f um clear of the straps" $m8_offset $m8_clearance]
if {$m8_clearance < 0.1} {
    error "pdn: no M8 offset keeps the tile grid edges 0.1 um clear of the straps"
}

# Core grid: rails on M1 and M2, M5 straps, then M8 and M9
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$half_pitch - $m8_width}] \
    -pitch $strap_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$half_pitch - $top_width}] \
    -pitch $strap_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# One row of cuts where an M5 strap crosses an M8 strap. A full array stacked through M6 and M7
# leaves M6 patches 1.6 um tall, over the deck's 0.64 um limit of M6 (M6.W.2), and M7 patches
# no wider than the V7 cuts, whose end cuts then lack the V7 enclosure (V7.M7.EN.1); the first
# whole sign-off of the routed cluster found 4,682 and 1,267 of them on 670 of its windows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 1
# Space the V8 cuts wider than pdngen's default array, which breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps over the tile land on its M6 supply straps and reach the M8 straps. Each tile
# draws about twice the mean current density of the die, so the straps of a rail stand 2.5 um apart.
define_pdn_grid -name tile -macro -cells epc_tile -voltage_domains CORE -starts_with POWER -halo $tile_halo
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing [expr {1.25 - 0.544}] -pitch 2.5 -offset 1.0
# Space the V6 cuts wider than pdngen's default array, which breaks the deck's cut spacing
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMs: M5 straps cross the macro's M4 supply pins and reach the M8 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -starts_with POWER -halo 0.1
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 4.32 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 1

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Check the M8 straps against the tile grid edges as built
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
            foreach edge $tile_edges {
                set y [expr {round($edge * $units)}]
                if {$y > [$wire yMin] - 0.1 * $units && $y < [$wire yMax] + 0.1 * $units} {
                    error "pdn: an M8 strap of $net lies across the tile grid edge at $edge um"
                }
            }
        }
    }
}

# Feed points for sign-off: on the M9 straps of each bump's rail, every 4 um across its pad
set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
        set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
                set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
                if {abs($x - $bump_x) > $pad_width / 2} continue
                foreach step {-8 -4 0 4 8} {
                    set y [expr {$bump_y + $step}]
                    if {$y * $units > [$wire yMin] && $y * $units < [$wire yMax]} {
                        dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
                    }
                }
            }
        }
    }
}
set sources [open $::env(BLOCK_DIR)/bumps.toml w]
puts $sources "# Bump feed points of the cluster grid, written by the power grid stage"
puts $sources "\[power\]"
dict for {net list} $points {
    puts $sources "sources.$net = \[\n    [join $list ",\n    "],\n\]"
    puts "pdn: $net has [llength $list] feed points"
}
close $sources

write_def $::env(OUTPUT).def
write_db $::env(OUTPUT).odb
