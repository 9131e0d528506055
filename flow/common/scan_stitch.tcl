# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

proc port_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Find the placed scan flops, less those that the stage leaves out
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give chain i, from the i-th of scan_inputs to the i-th of scan_outputs, the i-th band of flops
# along the edge of its ports, counted along y for the east and west edges and along x otherwise
lassign [port_centre $block [lindex $scan_inputs 0]] port_x port_y
set to_edge [dict create \
    west [expr {$port_x - [$die xMin]}] east [expr {[$die xMax] - $port_x}] \
    south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
if {$edge in {east west}} {
    set along 2
    set across 1
} else {
    set along 1
    set across 2
}
set outward [expr {$edge in {east north} ? "-decreasing" : "-increasing"}]
set inward [expr {$edge in {east north} ? "-increasing" : "-decreasing"}]
puts "scan: [llength $flops] flops in [llength $scan_inputs] chains from the $edge edge"

set chains [llength $scan_inputs]
set sorted [lsort -integer -index $along $flops]
set count [llength $sorted]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set low [lrange $band 0 [expr {$half - 1}]]
    set high [lrange $band $half end]

    # Go out along the half nearer the input, and come back along the half nearer the output
    set input_place [lindex [port_centre $block [lindex $scan_inputs $chain]] [expr {$along - 1}]]
    set output_place [lindex [port_centre $block [lindex $scan_outputs $chain]] [expr {$along - 1}]]
    if {$input_place >= $output_place} {
        set out_leg $high
        set back_leg $low
    } else {
        set out_leg $low
        set back_leg $high
    }
    set order [concat [lsort -integer $outward -index $across $out_leg] [lsort -integer $inward -index $across $back_leg]]

    # Link scan_in to the first flop, each flop to the next, and the last to scan_out
    set previous [port_net $block [lindex $scan_inputs $chain]]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN]]
    }

    # Drive scan_out from the last flop by a buffer of its own, in place of its tie
    set out_net [port_net $block [lindex $scan_outputs $chain]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set unused 1
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set unused 0
                }
            }
            if {$unused} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain from [lindex $scan_inputs $chain] to [lindex $scan_outputs $chain], [llength $order] flops"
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
