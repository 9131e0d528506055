# Floorplan and scan check

set problems {}

proc fail {text} {
    lappend ::problems $text
    puts "  FAIL $text"
}

proc fail_names {what names} {
    if {[llength $names] == 0} {
        return
    }
    set shown [lrange $names 0 9]
    set more [expr {[llength $names] > 10 ? " and [expr {[llength $names] - 10}] more" : ""}]
    fail "[llength $names] $what: [join $shown {, }]$more"
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Edges of an outline that a box touches
proc touched_edges {box outline} {
    lassign $box x0 y0 x1 y1
    lassign $outline left bottom right top
    set edges {}
    if {$x0 <= $left} { lappend edges west }
    if {$x1 >= $right} { lappend edges east }
    if {$y0 <= $bottom} { lappend edges south }
    if {$y1 >= $top} { lappend edges north }
    return $edges
}

# Edge of a macro that holds every pin of a group, or the spread of the group over the edges
proc pin_edge {inst pattern} {
    set outline [box_of [$inst getBBox]]
    set tolerance [expr {$::dbu / 10}]
    lassign $outline left bottom right top
    set outline [list [expr {$left + $tolerance}] [expr {$bottom + $tolerance}] \
        [expr {$right - $tolerance}] [expr {$top - $tolerance}]]
    set pins 0
    set counts {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        incr pins
        set edges [touched_edges [box_of [$iterm getBBox]] $outline]
        if {[llength $edges] == 0} {
            set edges inside
        }
        foreach edge $edges {
            dict incr counts $edge
        }
    }
    dict for {edge count} $counts {
        if {$count == $pins && $edge ne "inside"} {
            return $edge
        }
    }
    join [lmap {edge count} $counts {format "%d %s" $count $edge}] {, }
}

proc bit_of {name} {
    if {![regexp {\[(\d+)\]$} $name -> bit]} {
        error "port $name has no bit index"
    }
    return $bit
}

proc signal_bterms {block} {
    lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

proc bterm_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [box_of $box]
        }
    }
    if {[llength $boxes] == 0} {
        return {}
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    list $x0 $y0 $x1 $y1
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc ports_matching {block patterns} {
    lmap bterm [signal_bterms $block] {
        if {![matches_any [$bterm getName] $patterns]} continue
        set bterm
    }
}

# Ports of a group must all sit on one edge
proc check_edge {block label bterms edge} {
    set die [box_of [$block getDieArea]]
    set wrong {}
    foreach bterm $bterms {
        set name [$bterm getName]
        set box [bterm_box $bterm]
        if {$box eq {}} {
            lappend wrong "$name (no pin shape)"
            continue
        }
        set edges [touched_edges $box $die]
        if {$edge ni $edges} {
            lappend wrong "$name ([expr {[llength $edges] ? [join $edges /] : "off the boundary"}])"
        }
    }
    puts "  [llength $bterms] $label ports for the $edge edge, [expr {[llength $bterms] - [llength $wrong]}] on it"
    if {[llength $bterms] == 0} {
        fail "no $label port found"
    }
    fail_names "$label ports are not on the $edge edge" $wrong
}

# Signal layers: pins and the routing layer setting of the design
proc check_layers {block top_name} {
    set tech [[ord::get_db] getTech]
    set top_layer [$tech findLayer $top_name]
    if {$top_layer eq "NULL"} {
        fail "top signal layer $top_name is not in the technology"
        return
    }
    set top [$top_layer getRoutingLevel]
    set high {}
    set highest 0
    foreach bterm [signal_bterms $block] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                set highest [expr {max($highest, $level)}]
                if {$level > $top} {
                    lappend high "[$bterm getName] ([[$box getTechLayer] getName])"
                }
            }
        }
    }
    puts "  signal pins reach routing level $highest, limit $top_name (level $top)"
    fail_names "signal pins lie above $top_name" [lsort -unique $high]
    set lowest_setting [$block getMinRoutingLayer]
    set highest_setting [$block getMaxRoutingLayer]
    if {$highest_setting <= 0} {
        fail "the design holds no signal routing layers (set_routing_layers)"
    } elseif {$highest_setting > $top} {
        fail "signal routing layers reach level $highest_setting, above $top_name"
    } else {
        puts "  signal routing layers $lowest_setting to $highest_setting"
    }
}

# Top signal layer of a level, from its locked limits
proc top_layer_limit {level} {
    set path signoff/$level.limits.toml
    if {![file readable $path]} {
        error "no limits file $path"
    }
    set channel [open $path]
    set section ""
    set layer ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} {
            set section $name
        } elseif {$section eq "routing" && [regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> value]} {
            set layer $value
        }
    }
    close $channel
    if {$layer eq ""} {
        error "$path gives no routing top_layer"
    }
    return $layer
}

# Kind of each master, from its Liberty cell: scan, flop, pass (buffer or inverter), logic,
# macro or physical
proc master_kind {master} {
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
    }
    if {[$master isBlock]} {
        set kind macro
    } else {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            if {[$master getType] eq "CORE"} {
                error "no Liberty cell for $name"
            }
            set kind physical
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            set kind pass
        } else {
            set roles [lmap arcs [$cell timing_arc_sets] {$arcs role}]
            if {"Reg Clk to Q" in $roles} {
                if {[$cell find_liberty_port SI] ne "NULL"} {
                    set kind scan
                } elseif {"Reg Set/Clr" in $roles} {
                    set kind asynchronous_flop
                } else {
                    set kind flop
                }
            } else {
                set kind logic
            }
        }
    }
    dict set ::kinds $name $kind
    return $kind
}

# Chain elements that a set of nets feed, through buffers and inverters
proc chain_loads {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [master_kind [$inst getMaster]] {
                scan {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst]
                    }
                }
                pass {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend nets [$output getNet]
                        }
                    }
                }
                macro {
                    if {[string match {scan_in\[*\]} $pin]} {
                        lappend found [list tile $inst $pin]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

proc element_name {element} {
    lassign $element type object pin
    switch $type {
        flop { return [$object getName] }
        tile { return "[$object getName]/$pin" }
        port { return $object }
    }
}

# Walk one chain from its scan input; the last element is its scan output port, or an error
proc walk_chain {block input} {
    set elements {}
    set nets [list [[$block findBTerm $input] getNet]]
    while 1 {
        set loads [chain_loads $nets]
        set where [expr {[llength $elements] ? "after [element_name [lindex $elements end]]" : "at $input"}]
        if {[llength $loads] == 0} {
            lappend elements [list error "ends $where, reaching no scan input or scan output"]
            return $elements
        }
        if {[llength $loads] > 1} {
            lappend elements [list error "forks $where to [join [lmap load $loads {element_name $load}] {, }]"]
            return $elements
        }
        set element [lindex $loads 0]
        lappend elements $element
        lassign $element type object pin
        switch $type {
            flop {
                if {[dict exists $::chained $object]} {
                    lappend elements [list error "meets [$object getName] a second time"]
                    return $elements
                }
                dict set ::chained $object 1
                set nets {}
                foreach iterm [$object getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
            tile {
                set output [$object findITerm [string map {scan_in scan_out} $pin]]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    lappend elements [list error "leaves [$object getName] through an unconnected scan output"]
                    return $elements
                }
                set nets [list [$output getNet]]
            }
            port {
                return $elements
            }
        }
    }
}

# Scan chains: each input reaches its own output, every scan flop on exactly one chain
proc check_chains {block expected with_tiles} {
    set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} continue
        $bterm getName
    }]]
    puts "  [llength $inputs] scan inputs, [llength $expected] chains planned"
    if {[llength $inputs] != [llength $expected]} {
        fail "[llength $inputs] scan chains, the floorplan plans [llength $expected]"
    }

    set ::chained {}
    set lengths {}
    foreach input $inputs {
        set chain [bit_of $input]
        set elements [walk_chain $block $input]
        set last [lindex $elements end]
        if {[lindex $last 0] eq "error"} {
            fail "chain $chain [lindex $last 1]"
            continue
        }
        set output [lindex $last 1]
        if {$output ne "scan_out\[$chain\]"} {
            fail "chain $chain runs from $input to $output"
        }
        set tiles [lsearch -all -inline -index 0 $elements tile]
        set flops [llength [lsearch -all -index 0 $elements flop]]
        if {$with_tiles} {
            set plan [lindex $expected $chain]
            lassign $plan tile_name tile_pin
            set front [lsearch -index 0 $elements tile]
            if {[llength $tiles] != 1} {
                fail "chain $chain passes [llength $tiles] tiles, not one"
            } elseif {[element_name [lindex $tiles 0]] ne "$tile_name/$tile_pin"} {
                fail "chain $chain enters [element_name [lindex $tiles 0]], not $tile_name/$tile_pin"
            } elseif {$front == 0} {
                fail "chain $chain enters $tile_name with no top flop in front"
            } elseif {$front != [llength $elements] - 2} {
                fail "chain $chain has flops of the top behind $tile_name"
            }
        } elseif {[llength $tiles]} {
            fail "chain $chain passes a macro"
        }
        lappend lengths $flops
    }
    if {[llength $lengths]} {
        puts "  flops a chain: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    }

    # Every scan flop on a chain; other flops only where a reset synchronizer needs them
    set scan 0
    set unchained {}
    set plain {}
    set asynchronous {}
    foreach inst [$block getInsts] {
        switch [master_kind [$inst getMaster]] {
            scan {
                incr scan
                if {![dict exists $::chained $inst]} {
                    lappend unchained [$inst getName]
                }
            }
            flop {
                lappend plain [$inst getName]
            }
            asynchronous_flop {
                lappend asynchronous [$inst getName]
            }
        }
    }
    puts "  $scan scan flops, [dict size $::chained] on chains"
    fail_names "scan flops are on no chain" $unchained
    fail_names "flops are not scan flops" $plain
    if {$with_tiles} {
        puts "  [llength $asynchronous] reset synchronizer flops left off the chains: [join $asynchronous {, }]"
    } else {
        fail_names "flops with an asynchronous set or reset are not scan flops" $asynchronous
    }
}

proc check_tile {block} {
    set core [box_of [$block getCoreArea]]
    lassign $core x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]

    # Utilization of the core by every placed cell, taps included
    puts "utilization"
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / (double($width) * $height)}]
    puts [format "  %d cells, %.1f um2 on a core of %s x %s um: %.2f%%, band 60%% to 68%%" \
        $cells [expr {$area / $::dbu / $::dbu}] [um $width] [um $height] $utilization]
    if {$utilization < 60.0 || $utilization > 68.0} {
        fail [format "utilization %.2f%% lies outside 60%% to 68%%" $utilization]
    }

    # Core twice as wide as tall
    puts "aspect"
    set ratio [expr {double($width) / $height}]
    puts [format "  core %.4f : 1, target 2 : 1 within 2%%" $ratio]
    if {abs($ratio / 2.0 - 1.0) > 0.02} {
        fail [format "core aspect %.4f : 1 is more than 2%% from 2 : 1" $ratio]
    }

    # Instruction pins on the north edge in lane order, every other signal on the east edge
    puts "pins"
    check_edge $block instruction [ports_matching $block {instr_word*}] north
    set others [lmap bterm [signal_bterms $block] {
        if {[string match instr_word* [$bterm getName]]} continue
        set bterm
    }]
    check_edge $block other $others east
    set lane_x {}
    foreach bterm [$block getBTerms] {
        if {![string match instr_word* [$bterm getName]]} continue
        set box [bterm_box $bterm]
        if {$box eq {}} continue
        set lane [expr {[bit_of [$bterm getName]] / 64}]
        dict lappend lane_x $lane [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
    set lanes [lsort -integer [dict keys $lane_x]]
    puts "  [llength $lanes] lanes of 64 instruction pins"
    set disorder {}
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set west [lindex $lanes [expr {$index - 1}]]
        set east [lindex $lanes $index]
        set west_end [tcl::mathfunc::max {*}[dict get $lane_x $west]]
        set east_start [tcl::mathfunc::min {*}[dict get $lane_x $east]]
        if {$west_end >= $east_start} {
            lappend disorder "lane $west reaches x [um $west_end], lane $east starts at x [um $east_start]"
        }
    }
    fail_names "lane pairs out of order from west to east" $disorder

    puts "layers"
    check_layers $block [top_layer_limit epc_tile]

    puts "scan chains"
    if {$::stitched} {
        check_chains $block [lrepeat 8 {}] 0
    } else {
        puts "  not judged: SCAN_STITCHED is 0 for a stage before the stitching"
    }
}

proc check_cluster {block} {
    set die [box_of [$block getDieArea]]
    set limit [expr {10 * $::dbu}]

    # Tiles and SRAMs
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] eq "epc_tile"} {
            if {![regexp {tile_?(\d+)} [$inst getName] -> index]} {
                error "no tile number in [$inst getName]"
            }
            dict set tiles $index $inst
        } else {
            lappend srams $inst
        }
    }
    set tile_master [[dict get $tiles [lindex [dict keys $tiles] 0]] getMaster]
    set instruction_pins [llength [lsearch -all -inline [lmap mterm [$tile_master getMTerms] {$mterm getName}] instr_word*]]
    set lanes [expr {$instruction_pins / 64}]
    set per_bank [expr {$lanes / 2}]
    puts "macros"
    puts "  [dict size $tiles] tiles of $lanes lanes, [llength $srams] SRAMs"
    if {[dict size $tiles] != 8} {
        fail "[dict size $tiles] tiles, the floorplan plans 8"
    }

    # Tile orientations and the edges they turn to the banks and the spine
    puts "tiles"
    set planned {0 R0 1 R0 2 MX 3 MX 4 MY 5 MY 6 R180 7 R180}
    set columns {}
    dict for {index inst} $tiles {
        set box [box_of [$inst getBBox]]
        dict lappend columns [lindex $box 0] [lindex $box 2]
    }
    set column_starts [lsort -integer [dict keys $columns]]
    set spine {}
    set widest -1
    for {set index 1} {$index < [llength $column_starts]} {incr index} {
        set left_end [tcl::mathfunc::max {*}[dict get $columns [lindex $column_starts [expr {$index - 1}]]]]
        set gap [expr {[lindex $column_starts $index] - $left_end}]
        if {$gap > $widest} {
            set widest $gap
            set spine [list $left_end [lindex $column_starts $index]]
        }
    }
    if {$spine eq {}} {
        fail "the tiles stand in one column, with no spine between them"
        set spine [list [lindex $die 2] [lindex $die 2]]
    } else {
        puts "  spine from x [um [lindex $spine 0]] to [um [lindex $spine 1]], [um $widest] um wide"
    }
    set sides {}
    dict for {index inst} [lsort -stride 2 -integer $tiles] {
        set name [$inst getName]
        set orient [$inst getOrient]
        set box [box_of [$inst getBBox]]
        if {![dict exists $planned $index]} {
            fail "$name has no planned place"
            continue
        }
        set want [dict get $planned $index]
        set instruction_edge [pin_edge $inst instr_word*]
        set exchange_edge [pin_edge $inst xchg_*]
        set bank_boxes [lmap sram $srams {
            if {![regexp {bank_?(\d+)} [$sram getName] -> bank] || $bank != $index} continue
            box_of [$sram getBBox]
        }]
        set bank_side ""
        if {[llength $bank_boxes]} {
            set bank_bottom [tcl::mathfunc::min {*}[lmap b $bank_boxes {lindex $b 1}]]
            set bank_top [tcl::mathfunc::max {*}[lmap b $bank_boxes {lindex $b 3}]]
            if {$bank_bottom >= [lindex $box 3]} {
                set bank_side north
            } elseif {$bank_top <= [lindex $box 1]} {
                set bank_side south
            }
        }
        set spine_side [expr {[lindex $box 2] <= [lindex $spine 0] ? "east" : "west"}]
        dict set sides $index $spine_side
        puts "  $name $orient at [um [lindex $box 0]] [um [lindex $box 1]]: instructions $instruction_edge, bank [expr {$bank_side eq "" ? "none" : $bank_side}], exchange $exchange_edge, spine $spine_side"
        if {$orient ne $want} {
            fail "$name is placed $orient, the floorplan plans $want"
        }
        if {$instruction_edge ne $bank_side} {
            fail "$name turns its instruction edge ($instruction_edge) away from bank $index ([expr {$bank_side eq "" ? "not beside it" : $bank_side}])"
        }
        if {$exchange_edge ne $spine_side} {
            fail "$name turns its exchange edge ($exchange_edge) away from the spine ($spine_side)"
        }
    }

    # Channels between neighboring tiles on one side of the spine
    puts "channels"
    set indices [lsort -integer [dict keys $tiles]]
    foreach first $indices {
        foreach second $indices {
            if {$second <= $first || [dict get $sides $first] ne [dict get $sides $second]} continue
            lassign [box_of [[dict get $tiles $first] getBBox]] ax0 ay0 ax1 ay1
            lassign [box_of [[dict get $tiles $second] getBBox]] bx0 by0 bx1 by1
            if {min($ay1, $by1) > max($ay0, $by0)} {
                set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
                set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
            } else {
                continue
            }
            set pair "[[dict get $tiles $first] getName] and [[dict get $tiles $second] getName]"
            puts "  $pair: [um $gap] um"
            if {$gap > $limit} {
                fail "channel between $pair is [um $gap] um, wider than 10 um"
            }
        }
    }

    # SRAMs unrotated, two rows a bank
    puts "SRAMs"
    if {[llength $srams] != 8 * $per_bank} {
        fail "[llength $srams] SRAMs, the floorplan plans [expr {8 * $per_bank}] for $lanes lanes a tile"
    }
    set turned {}
    set banks {}
    foreach sram $srams {
        if {[$sram getOrient] ni {R0 MY}} {
            lappend turned "[$sram getName] ([$sram getOrient])"
        }
        if {![regexp {bank_?(\d+)} [$sram getName] -> bank]} {
            fail "no bank number in [$sram getName]"
            continue
        }
        dict lappend banks $bank [lindex [box_of [$sram getBBox]] 1]
    }
    fail_names "SRAMs are rotated or flipped upside down" $turned
    dict for {bank rows} [lsort -stride 2 -integer $banks] {
        set counts {}
        foreach y $rows {
            dict incr counts $y
        }
        set layout [lmap {y count} $counts {format "%d at y %s" $count [um $y]}]
        puts "  bank $bank: [join $layout {, }]"
        if {[dict size $counts] != 2 || [lsort -unique [dict values $counts]] ne [expr {$per_bank / 2}]} {
            fail "bank $bank is not two rows of [expr {$per_bank / 2}]: [join $layout {, }]"
        }
    }

    # Placement keep-outs: every macro has one, and each SRAM keeps its pin gap free
    puts "keep-outs"
    set tolerance [expr {$::dbu / 10}]
    set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
    set bare {}
    set narrow {}
    set depths_seen {}
    foreach inst [concat [dict values $tiles] $srams] {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set depth [dict create west 0 east 0 south 0 north 0]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            dict set depth west [$halo xMin]
            dict set depth south [$halo yMin]
            dict set depth east [$halo xMax]
            dict set depth north [$halo yMax]
        }
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            set spans_y [expr {$by0 <= $y0 + $tolerance && $by1 >= $y1 - $tolerance}]
            set spans_x [expr {$bx0 <= $x0 + $tolerance && $bx1 >= $x1 - $tolerance}]
            if {$spans_y && $bx0 < $x0 && $bx1 >= $x0 - $tolerance} {
                dict set depth west [expr {max([dict get $depth west], $x0 - $bx0)}]
            }
            if {$spans_y && $bx1 > $x1 && $bx0 <= $x1 + $tolerance} {
                dict set depth east [expr {max([dict get $depth east], $bx1 - $x1)}]
            }
            if {$spans_x && $by0 < $y0 && $by1 >= $y0 - $tolerance} {
                dict set depth south [expr {max([dict get $depth south], $y0 - $by0)}]
            }
            if {$spans_x && $by1 > $y1 && $by0 <= $y1 + $tolerance} {
                dict set depth north [expr {max([dict get $depth north], $by1 - $y1)}]
            }
        }
        set summary {}
        dict for {side value} $depth {
            if {$value > 0} {
                lappend summary "$side [um $value]"
            }
        }
        dict lappend depths_seen [[$inst getMaster] getName] [join $summary {, }]
        if {[llength $summary] == 0} {
            lappend bare [$inst getName]
            continue
        }
        if {[$inst getMaster] ne $tile_master} {
            set side [pin_edge $inst *]
            if {![dict exists $depth $side]} {
                lappend narrow "[$inst getName] (pins on $side)"
            } elseif {[dict get $depth $side] < 4 * $::dbu} {
                lappend narrow "[$inst getName] $side [um [dict get $depth $side]] um"
            }
        }
    }
    dict for {master summaries} $depths_seen {
        set kinds {}
        foreach summary $summaries {
            dict incr kinds [expr {$summary eq "" ? "none" : $summary}]
        }
        foreach {summary count} $kinds {
            puts "  $count $master: $summary"
        }
    }
    fail_names "macros have no placement keep-out" $bare
    fail_names "SRAMs keep less than 4 um free on their pin side" $narrow

    # Port edges
    puts "pins"
    set edges {
        link {link_*} north
        {ring and control} {ring_* ctl_*} west
        {test and scan} {test_mode scan_en scan_clk scan_in* scan_out*} south
    }
    set judged {}
    foreach {label patterns edge} $edges {
        check_edge $block $label [ports_matching $block $patterns] $edge
        lappend judged {*}$patterns
    }
    set free [lmap bterm [signal_bterms $block] {
        if {[matches_any [$bterm getName] $judged]} continue
        $bterm getName
    }]
    puts "  edge not planned, not judged: [join $free {, }]"

    puts "layers"
    check_layers $block [top_layer_limit epc_cluster]

    puts "scan chains"
    if {$::stitched} {
        set plan {}
        for {set chain 0} {$chain < 8 * [dict size $tiles]} {incr chain} {
            set tile [expr {$chain / 8}]
            set tile_name [expr {[dict exists $tiles $tile] ? [[dict get $tiles $tile] getName] : "tile $tile"}]
            lappend plan [list $tile_name "scan_in\[[expr {$chain % 8}]\]"]
        }
        check_chains $block $plan 1
    } else {
        puts "  not judged: SCAN_STITCHED is 0 for a stage before the stitching"
    }
}

proc main {} {
    set input $::env(INPUT)
    if {[file extension $input] ne ".odb" || ![file readable $input]} {
        error "no database $input"
    }
    read_db $input
    foreach library $::env(LIBS_SLOW) {
        read_liberty $library
    }
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set ::kinds {}
    set ::stitched [expr {[info exists ::env(SCAN_STITCHED)] ? $::env(SCAN_STITCHED) : 1}]
    set ::level [$block getName]
    puts "check_floorplan: $::level from $input"
    switch $::level {
        epc_tile { check_tile $block }
        epc_cluster { check_cluster $block }
        default { error "no floorplan targets for a level named $::level" }
    }
}

if {[catch main message]} {
    puts "FAIL: check_floorplan could not run: $message"
    exit 2
}
if {[llength $problems]} {
    puts "FAIL: check_floorplan $level, [llength $problems] problems"
    exit 1
}
puts "PASS: check_floorplan $level"
exit 0
