# Cluster floorplan

source flow/common/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Swap every flop but the reset synchronizers' for its scan twin, ahead of the regions below,
# because the swap makes new instances that would leave their groups
set scan_enable scan_en
set scan_exclude {*reset_sync*}
source flow/common/scan_swap.tcl

# Find the macros
proc index_after {name key} {
    if {![regexp "${key}\\D{0,3}(\\d+)" $name -> number]} {
        error "no $key number in instance $name"
    }
    return $number
}

set tiles {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "epc_tile"} {
        dict set tiles [index_after $name tile] $inst
    } elseif {$master eq "fakeram_256x128"} {
        dict set banks [index_after $name bank] [index_after $name sram] $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $banks] != 8} {
    error "expected 8 tiles and 8 banks, found [dict size $tiles] and [dict size $banks]"
}
set macros_per_bank [dict size [dict get $banks 0]]
set lanes [expr {2 * $macros_per_bank}]
puts "floorplan: 8 tiles, 8 banks of $macros_per_bank SRAMs, $lanes lanes a tile"

# Macro sizes
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($units)}]
set tile_height [expr {[$tile_master getHeight] / double($units)}]
set sram_master [[dict get $banks 0 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]
puts [format "floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" \
    $tile_width $tile_height $sram_width $sram_height]

# Spacing between blocks, with the channels rounded down to whole sites and rows
set site_width 0.054
set row_height 0.270
set channel_limit 10.0
set channel_x [expr {floor($channel_limit / $site_width) * $site_width}]
set channel_y [expr {floor($channel_limit / $row_height) * $row_height}]
set spine_width 40.0
set strip_height 12.0
set pin_gap 4.0
set row_gap 6.0
set edge_margin 5.0

# Columns, west to east: T0 and T2, T1 and T3, the spine, T5 and T7, T4 and T6
set column_x [list $edge_margin]
lappend column_x [expr {$edge_margin + $tile_width + $channel_x}]
set spine_x [expr {[lindex $column_x 1] + $tile_width}]
lappend column_x [expr {$spine_x + $spine_width}]
lappend column_x [expr {[lindex $column_x 2] + $tile_width + $channel_x}]
set die_width [expr {[lindex $column_x 3] + $tile_width + $edge_margin}]

# Rows, south to north: far SRAM row, near SRAM row, strip, tile, channel, tile, strip, near, far
set south_far_y $edge_margin
set south_near_y [expr {$south_far_y + $sram_height + $row_gap}]
set south_strip_y [expr {$south_near_y + $sram_height}]
set south_tile_y [expr {$south_strip_y + $strip_height}]
set north_tile_y [expr {$south_tile_y + $tile_height + $channel_y}]
set north_strip_y [expr {$north_tile_y + $tile_height}]
set north_near_y [expr {$north_strip_y + $strip_height}]
set north_far_y [expr {$north_near_y + $sram_height + $row_gap}]
set die_height [expr {$north_far_y + $sram_height + $edge_margin}]

# Round the die to whole sites and rows
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Tile placement: T0 T1 R0 and T2 T3 MX on the west, T5 T4 MY and T7 T6 R180 on the east, so that
# every instruction edge faces its bank and every exchange edge faces the spine
set tile_plan {
    0 0 north R0   1 1 north R0   2 0 south MX   3 1 south MX
    5 2 north MY   4 3 north MY   7 2 south R180 6 3 south R180
}
foreach {tile column half orientation} $tile_plan {
    set x [lindex $column_x $column]
    set y [expr {$half eq "north" ? $north_tile_y : $south_tile_y}]
    set inst [dict get $tiles $tile]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set tile_side $tile $half
    dict set tile_flipped $tile [expr {$orientation in {MY R180}}]
}

# Pull a tile back by one track at a time where place_macro's snap to its pin tracks has widened
# a channel past the specification's 10 um
proc tile_box {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }
}

proc move_tile {inst dx dy} {
    lassign [tile_box $inst] x y
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $dx}] [expr {$y + $dy}]] \
        -orientation [$inst getOrient]
    $inst setPlacementStatus FIRM
}

set track_pitch 0.048
foreach {west east} {0 1 2 3 5 4 7 6} {
    set west_inst [dict get $tiles $west]
    set east_inst [dict get $tiles $east]
    while {[lindex [tile_box $east_inst] 0] - [lindex [tile_box $west_inst] 2] > $channel_limit} {
        move_tile $east_inst -$track_pitch 0
    }
}
foreach {south north} {2 0 3 1 7 5 6 4} {
    set south_inst [dict get $tiles $south]
    set north_inst [dict get $tiles $north]
    while {[lindex [tile_box $north_inst] 1] - [lindex [tile_box $south_inst] 3] > $channel_limit} {
        move_tile $north_inst 0 -$track_pitch
    }
}
foreach {first second axis} {0 1 x 2 3 x 5 4 x 7 6 x 2 0 y 3 1 y 7 5 y 6 4 y} {
    set low [tile_box [dict get $tiles $first]]
    set high [tile_box [dict get $tiles $second]]
    set gap [expr {$axis eq "x" ? [lindex $high 0] - [lindex $low 2] : [lindex $high 1] - [lindex $low 3]}]
    puts [format "floorplan: channel between u_tile_%d and u_tile_%d %.3f um" $first $second $gap]
}

# Keep the placer off the tiles' and SRAMs' edges, as far as the taps' own halo
set halo [expr {round(0.54 * $units)}]
foreach inst [dict values $tiles] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Lane centres along the tile's instruction edge, from its own pins
set lane_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set sum 0.0
    for {set bit 0} {$bit < 64} {incr bit} {
        set mterm [$tile_master findMTerm "instr_word\[[expr {64 * $lane + $bit}]\]"]
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
    lappend lane_x [expr {$sum / 64}]
}

# Bank placement: column c holds macros 2c (near row) and 2c+1 (far row) above lanes 4c to 4c+3,
# every SRAM unrotated with its pin gap on the west
set m4_pitch 0.048
dict for {tile macros} $banks {
    set tile_inst [dict get $tiles $tile]
    set tile_x [expr {[lindex [$tile_inst getLocation] 0] / double($units)}]
    set north [expr {[dict get $tile_side $tile] eq "north"}]
    set near_y [expr {$north ? $north_near_y : $south_near_y}]
    set far_y [expr {$north ? $north_far_y : $south_far_y}]
    set bank_left 1e9
    set bank_right -1e9
    dict for {macro inst} $macros {
        set column [expr {$macro / 2}]
        set centre 0.0
        foreach lane [list [expr {4 * $column}] [expr {4 * $column + 1}] [expr {4 * $column + 2}] [expr {4 * $column + 3}]] {
            set centre [expr {$centre + [lindex $lane_x $lane] / 4.0}]
        }
        if {[dict get $tile_flipped $tile]} {
            set centre [expr {$tile_x + $tile_width - $centre}]
        } else {
            set centre [expr {$tile_x + $centre}]
        }
        set x [expr {$centre - ($sram_width + $pin_gap) / 2.0 + $pin_gap}]
        set y [expr {$macro % 2 == 0 ? $near_y : $far_y}]
        set y [expr {round($y / $m4_pitch) * $m4_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
        set bank_left [expr {min($bank_left, $x - $pin_gap)}]
        set bank_right [expr {max($bank_right, $x + $sram_width)}]

        # Keep global placement out of the pin gap and the gap between the rows
        create_blockage -soft -region [list [expr {$x - $pin_gap}] $y $x [expr {$y + $sram_height}]]
    }
    set low_row [expr {min($near_y, $far_y)}]
    create_blockage -soft -region [list $bank_left [expr {$low_row + $sram_height}] \
        $bank_right [expr {$low_row + $sram_height + $row_gap}]]

    # Hold the bank's strip logic between the bank and its tile
    if {$north} {
        set strip_box [list $bank_left $north_strip_y $bank_right $north_near_y]
    } else {
        set strip_box [list $bank_left $south_strip_y $bank_right $south_tile_y]
    }
    set region [odb::dbRegion_create $block bank_strip_$tile]
    odb::dbBox_create $region {*}[lmap value $strip_box { expr {round($value * $units)} }]
    set group [odb::dbGroup_create $region bank_strip_$tile]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp "^u_bank_${tile}\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "floorplan: bank %d strip %.1f %.1f %.1f %.1f holds %d cells" $tile {*}$strip_box $members]
}

# Taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -halo_width_x 0.54 -halo_width_y 0.54

# Tap the row pieces beside the macros that the tap pattern misses, at their start and every
# 25 um, because the pattern's taps fall only every other 25 um step in each row
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set site_step [expr {round($site_width * $units)}]
set tap_step [expr {int(25.0 * $units / $site_step) * $site_step}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set bare 1
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set bare 0
                break
            }
        }
    }
    if {!$bare} continue
    for {set x [$box xMin]} {$x + [$tap_master getWidth] <= [$box xMax]} {incr x $tap_step} {
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_PIECE_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus FIRM
        incr added
    }
}
puts "floorplan: $added taps added in row pieces that had none"

# Ports: link on the north edge and test on the south edge, both at the spine, and ring,
# control, clocks and resets on the west edge where the middle channel enters
set spine_range "[format %.2f [expr {$spine_x + 2}]]-[format %.2f [expr {$spine_x + $spine_width - 2}]]"
set channel_range "[format %.2f [expr {$south_tile_y + $tile_height + 0.5}]]-[format %.2f [expr {$north_tile_y - 0.5}]]"
set_io_pin_constraint -region top:$spine_range -pin_names [get_ports {link_*}]
set_io_pin_constraint -region bottom:$spine_range -pin_names [get_ports {test_mode scan_en scan_clk scan_in[*]}]

# Scan outputs leave below the column of the tile that ends their chain, which keeps the path
# from the tile's last flop short enough for the functional output budget
foreach {tile column half orientation} $tile_plan {
    dict lappend column_outputs $column {*}[lmap bit {0 1 2 3 4 5 6 7} { get_ports "scan_out\[[expr {8 * $tile + $bit}]\]" }]
}
dict for {column outputs} $column_outputs {
    set left [expr {[lindex $column_x $column] + 2}]
    set right [expr {[lindex $column_x $column] + $tile_width - 2}]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $left $right] -pin_names $outputs
}
set_io_pin_constraint -region left:$channel_range -pin_names [get_ports {ring_* ctl_* clk rst_n}]
place_pins -hor_layers M4 -ver_layers M5

# Fix each reset synchronizer beside its reset port. Placed freely, the flops went to the units
# they reset, and the asynchronous reset then missed recovery within the port budget.
proc source_port {net} {
    for {set level 0} {$level < 8} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [lindex $bterms 0]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

set synchronizers [dict create]
foreach inst [$block getInsts] {
    if {[string match *reset_sync* [$inst getName]] && [$inst findITerm RESETN] ne "NULL"} {
        set port [source_port [[$inst findITerm RESETN] getNet]]
        if {$port eq ""} {
            error "no reset port found for [$inst getName]"
        }
        dict lappend synchronizers [$port getName] $inst
    }
}
dict for {port flops} $synchronizers {
    set box [[$block findBTerm $port] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
        set row_box [$candidate getBBox]
        if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMin] <= $pin_x + 5 * $units} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no row beside port $port"
    }
    set row_box [$row getBBox]
    set x [expr {max([$row_box xMin], $pin_x) + 2 * $units}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_step - 1) / $site_step) * $site_step}]
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        incr x [expr {(([[$flop getMaster] getWidth] + $site_step - 1) / $site_step + 1) * $site_step}]
    }
    puts "floorplan: [llength $flops] reset synchronizer flops fixed beside $port"
}

write_def $::env(OUTPUT).def
write_db $::env(OUTPUT).odb
