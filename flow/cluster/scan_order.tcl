# Cluster scan chains by clock branch

proc scan_is_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Buffers and inverters, which repairs put on the links in pairs, clock inverters among them
proc scan_is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop may end a segment unless it is a synchronizer's first stage or feeds one through
# buffers and inverters: the tile's scan pin would then load the crossing, which must reach
# flops only
proc scan_may_end_segment {inst} {
    if {[string match *first_stage* [$inst getName]]} {
        return 0
    }
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match *first_stage* [$load getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    return 0
                }
                if {[scan_is_buffer $load]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return 1
}

# Flops of the segment that ends on a net, in chain order, and the net in front of its first flop
proc scan_segment {net} {
    set flops {}
    set head $net
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} {
                error "scan: net [$net getName] has no driver"
            }
            break
        }
        set inst [$driver getInst]
        if {[scan_is_flop $inst]} {
            lappend flops $inst
            set head [[$inst findITerm SI] getNet]
            set net $head
        } elseif {[scan_is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: a chain passes [$inst getName], a [[$inst getMaster] getName]"
        }
    }
    if {[llength $flops] == 0} {
        error "scan: net [$net getName] starts a segment without flops"
    }
    list [lreverse $flops] $head
}

# Clock gate above a leaf net, or the tree's root where no gate is
proc scan_clock_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "root [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return "root [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan: the clock tree above [$net getName] is deeper than 64 cells"
}

# Source of the tree above a clock pin: the clock mux or the port
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "scan: the clock tree above [$net getName] is deeper than 64 cells"
}

# Visit items {key x y latency} nearest first from a point, where a step costs its length and
# the skew it crosses; returns the keys and the last place
proc scan_walk {items x y latency} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_cost -1
        set index 0
        foreach item $items {
            lassign $item key item_x item_y item_latency
            set cost [expr {abs($item_x - $x) + abs($item_y - $y) + $::scan_skew_cost * abs($item_latency - $latency)}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        lassign [lindex $items $best] key x y latency
        lappend order $key
        set items [lreplace $items $best $best]
    }
    list $order $x $y $latency
}

proc scan_port_centre {block chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_mean {points} {
    set x 0
    set y 0
    set latency 0.0
    foreach point $points {
        lassign $point point_x point_y point_latency
        incr x $point_x
        incr y $point_y
        set latency [expr {$latency + $point_latency}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}] [expr {$latency / $count}]
}

set scan_block [ord::get_db_block]
set scan_segments 8

# A step between leaf nets costs 2 um of wire for each ps of skew that it crosses, so that the
# walk keeps to branches that the tree clocks alike
set scan_skew_cost [expr {2 * [$scan_block getDbUnitsPerMicron]}]
estimate_parasitics -placement

# Tiles and the flops that each tile's segments hold now
set scan_tiles {}
foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] getName] eq "epc_tile"} {
        regexp {tile\D{0,3}(\d+)} [$inst getName] -> tile
        dict set scan_tiles $tile $inst
    }
}
set scan_heads {}
set scan_owned {}
set scan_count 0
dict for {tile tile_inst} $scan_tiles {
    for {set segment 0} {$segment < $scan_segments} {incr segment} {
        set net [[$tile_inst findITerm "scan_in\[$segment\]"] getNet]
        lassign [scan_segment $net] flops head
        dict set scan_heads [expr {$tile * $scan_segments + $segment}] $head
        dict lappend scan_owned $tile {*}$flops
        incr scan_count [llength $flops]
    }
}
puts "scan: $scan_count top flops on [dict size $scan_heads] chains before ordering"

# Flops of a tree other than the core clock's, the ring's, never start a chain: the functional
# budget of the scan input port counts from the core clock's latency, which the bound between the
# asynchronous clocks does not remove
set scan_roots {}
dict for {tile flops} $scan_owned {
    foreach flop $flops {
        set root [scan_clock_root [[$flop findITerm CLK] getNet]]
        dict set scan_root_of $flop $root
        dict incr scan_roots $root
    }
}
set scan_core_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $scan_roots] 0]
puts "scan: flops by clock source: $scan_roots"

# Order each tile's flops by clock gate, then leaf net, then place: the gates are walked from the
# one farthest from the tile, each gate's leaf nets and each leaf's flops nearest first
set scan_crossings 0
dict for {tile flops} $scan_owned {
    set tile_inst [dict get $scan_tiles $tile]
    lassign [scan_centre $tile_inst] tile_x tile_y
    set gates {}
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        set gate [scan_clock_gate $leaf]
        set latency [get_property [get_pins [list "[$flop getName]/CLK"]] arrival_max_rise]
        dict lappend gates $gate [list $leaf $flop {*}[scan_centre $flop] $latency]
    }

    set gate_items {}
    set far_distance -1
    dict for {gate members} $gates {
        lassign [scan_mean [lmap member $members {lrange $member 2 4}]] x y latency
        lappend gate_items [list $gate $x $y $latency]
        set distance [expr {abs($x - $tile_x) + abs($y - $tile_y)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set start [list $x $y $latency]
        }
    }
    lassign [scan_walk $gate_items {*}$start] gate_order x y latency

    set order {}
    foreach gate $gate_order {
        set leaves {}
        foreach member [dict get $gates $gate] {
            dict lappend leaves [lindex $member 0] $member
        }
        set leaf_items {}
        dict for {leaf members} $leaves {
            lappend leaf_items [list $leaf {*}[scan_mean [lmap member $members {lrange $member 2 4}]]]
        }
        lassign [scan_walk $leaf_items $x $y $latency] leaf_order x y latency
        foreach leaf $leaf_order {
            set flop_items [lmap member [dict get $leaves $leaf] {lrange $member 1 4}]
            lassign [scan_walk $flop_items $x $y $latency] flop_order x y latency
            lappend order {*}$flop_order
        }
    }

    # Cut the order into the tile's segments and link them
    set count [llength $order]
    for {set segment 0} {$segment < $scan_segments} {incr segment} {
        set part [lrange $order [expr {$segment * $count / $scan_segments}] \
            [expr {($segment + 1) * $count / $scan_segments - 1}]]
        set chain [expr {$tile * $scan_segments + $segment}]

        # Start the segment at its end nearer the scan input. In functional mode the input's
        # budget leaves the port wire about 450 ps, and the ports lie at the middle of the south edge.
        lassign [scan_port_centre $scan_block $chain] port_x port_y
        set best {}
        foreach candidate [list $part [lreverse $part]] {
            if {[dict get $scan_root_of [lindex $candidate 0]] ne $scan_core_root} continue
            lassign [scan_centre [lindex $candidate 0]] first_x first_y
            set distance [expr {abs($first_x - $port_x) + abs($first_y - $port_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $candidate]
            }
        }
        if {$best eq ""} {
            set lead 0
            while {[dict get $scan_root_of [lindex $part $lead]] ne $scan_core_root} {
                if {[incr lead] == [llength $part]} {
                    error "scan: chain $chain holds no flop of the core clock to start it"
                }
            }
            set part [concat [lrange $part $lead end] [lrange $part 0 [expr {$lead - 1}]]]
        } else {
            set part [lindex $best 1]
        }

        # End the segment on the last flop that may end it
        set last [expr {[llength $part] - 1}]
        while {$last >= 0 && ![scan_may_end_segment [lindex $part $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan: chain $chain holds no flop that may end it"
        }
        if {$last < [llength $part] - 1} {
            puts "scan: chain $chain ends on [[lindex $part $last] getName] in place of [[lindex $part end] getName]"
            set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]
        }

        set previous [dict get $scan_heads $chain]
        set previous_leaf ""
        foreach flop $part {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr scan_crossings
            }
            set previous_leaf $leaf
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $scan_block "[$flop getName]_scan"]
                $output connect $previous
            }
        }
        set tile_input [[dict get $scan_tiles $tile] findITerm "scan_in\[$segment\]"]
        $tile_input disconnect
        $tile_input connect $previous
    }
}
puts "scan: chains ordered by clock branch, $scan_crossings links between leaf nets"

# Remove the buffers and inverters that the old links left without a load
set removed 1
set scan_removed 0
while {$removed} {
    set removed 0
    foreach inst [$scan_block getInsts] {
        if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr scan_removed
        set removed 1
    }
}
puts "scan: $scan_removed buffers and inverters of the old links removed"
