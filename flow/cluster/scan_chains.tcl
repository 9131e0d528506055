# Cluster scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set segments_per_tile 8

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc net_of_output {block iterm suffix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_$suffix"]
        $iterm connect $net
    }
    return $net
}

# Tiles and the middle of their scan inputs
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "epc_tile"} {
        regexp {tile\D{0,3}(\d+)} [$inst getName] -> tile
        set x 0
        set y 0
        for {set bit 0} {$bit < $segments_per_tile} {incr bit} {
            lassign [centre [[$inst findITerm "scan_in\[$bit\]"] getBBox]] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        dict set tiles $tile [list $inst [expr {$x / $segments_per_tile}] [expr {$y / $segments_per_tile}]]
    }
}

# Scan flops of the top
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre [$inst getBBox]]]
    }
}
set flop_count [llength $flops]
set tile_count [dict size $tiles]
set share [expr {($flop_count + $tile_count - 1) / $tile_count}]
puts "scan: $flop_count top flops for $tile_count tiles, up to $share a tile"

# Chain i runs from scan_in[i] through a segment of the top's flops into scan_in[i % 8] of tile
# i / 8, and from that tile's scan_out[i % 8] to scan_out[i]. Each tile takes the flops nearest
# to it, no more than its share, for its eight segments.
set pairs {}
set index 0
foreach flop $flops {
    lassign $flop inst x y
    dict for {tile entry} $tiles {
        lassign $entry tile_inst tile_x tile_y
        lappend pairs [list [expr {abs($x - $tile_x) + abs($y - $tile_y)}] $index $tile]
    }
    incr index
}
set owner [lrepeat $flop_count -1]
set taken [dict create]
dict for {tile entry} $tiles {
    dict set taken $tile 0
}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index tile
    if {[lindex $owner $index] < 0 && [dict get $taken $tile] < $share} {
        lset owner $index $tile
        dict incr taken $tile
    }
}
unset pairs

# Order each tile's flops into segments: bands across the longer side of their spread, and in each
# band rows of 5 um walked back and forth, so that every segment ends nearest the tile
set row_step [expr {5 * [$block getDbUnitsPerMicron]}]
dict for {tile entry} $tiles {
    lassign $entry tile_inst tile_x tile_y
    set group {}
    set index 0
    foreach flop $flops {
        if {[lindex $owner $index] == $tile} {
            lappend group $flop
        }
        incr index
    }
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set long_axis [expr {$wide ? 1 : 2}]
    set short_axis [expr {$wide ? 2 : 1}]
    set sorted [lsort -integer -index $long_axis $group]
    set count [llength $sorted]

    for {set segment 0} {$segment < $segments_per_tile} {incr segment} {
        set band [lrange $sorted [expr {$segment * $count / $segments_per_tile}] \
            [expr {($segment + 1) * $count / $segments_per_tile - 1}]]

        # Walk rows from the far side of the band towards the tile
        set tile_long [expr {$wide ? $tile_x : $tile_y}]
        set band_start [lindex $band 0 $long_axis]
        set band_end [lindex $band end $long_axis]
        set toward_tile [expr {abs($band_end - $tile_long) < abs($band_start - $tile_long)}]
        set rows [dict create]
        foreach flop $band {
            dict lappend rows [expr {[lindex $flop $short_axis] / $row_step}] $flop
        }
        set row_keys [lsort -integer [dict keys $rows]]
        set tile_short [expr {$wide ? $tile_y : $tile_x}]
        if {abs([lindex $row_keys 0] * $row_step - $tile_short) < abs([lindex $row_keys end] * $row_step - $tile_short)} {
            set row_keys [lreverse $row_keys]
        }
        set order {}
        set forward $toward_tile
        foreach key $row_keys {
            set row [lsort -integer -index $long_axis [dict get $rows $key]]
            lappend order {*}[expr {$forward ? $row : [lreverse $row]}]
            set forward [expr {!$forward}]
        }

        # A synchronizer's first stage must not end the segment, where the tile pin would load it
        if {[llength $order] > 1 && [string match *first_stage* [[lindex $order end 0] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        # Link scan_in to the first flop, each flop to the next, and the last to the tile
        set chain [expr {$tile * $segments_per_tile + $segment}]
        set previous [net_of_port $block "scan_in\[$chain\]"]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [net_of_output $block [$inst findITerm QN] scan]
        }
        set tile_input [$tile_inst findITerm "scan_in\[$segment\]"]
        $tile_input disconnect
        $tile_input connect $previous

        # Drive scan_out from the tile in place of its tie
        set out_net [net_of_port $block "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} continue
                foreach pin [$driver getITerms] {
                    $pin disconnect
                }
                odb::dbInst_destroy $driver
            }
        }
        set tile_output [$tile_inst findITerm "scan_out\[$segment\]"]
        if {[$tile_output getNet] ne "NULL"} {
            $tile_output disconnect
        }
        $tile_output connect $out_net
        puts "scan: chain $chain through tile $tile, [llength $order] top flops"
    }
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loads 1
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}
