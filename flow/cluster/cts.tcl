# Cluster clock tree

source flow/common/open.tcl
source flow/common/report.tcl
source flow/cluster/macro_report.tcl

# Clock trunks on M6 and M7, whose 12 ohm/um against M5's 19 took 85 ps off the tree's mean
# latency at this stage in a trial; signals stay on M2 to M7 below the supply layers
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

# Put a buffer of its own in front of each SRAM clock pin, beside the pin. The tree builder times
# macro pins apart from the registers, and clocked the SRAMs up to 90 ps after the flops that
# feed them. Behind a buffer of the design, an SRAM is balanced with the registers like a clock
# gate's branch.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_buffers {}
set sram_cells {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set clock_pin [$inst findITerm clk]
    set root [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set box [$clock_pin getBBox]
    $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {[$box yMin] - $units}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers sram_clock_buffer_$index
    dict set sram_cells $index [$inst getName]
    incr index
}
puts "cts: $index SRAM clock pins behind buffers of their own"
set_dont_touch [get_cells $sram_buffers]

# Build one tree behind each clock mux, skew bounded to 75 ps (CTS_TOOL_ARGS). Unbounded, the
# builder spent 604 ps of skew on timing and the port registers missed their 45 ps budgets; at
# 40 ps it kept back 63 ps for routing and had no room left, and padded every branch deep.
set skew_bound [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$skew_bound
report_cts -out_file $::env(BLOCK_DIR)/reports/5_cts_tree.txt
unset_dont_touch [get_cells $sram_buffers]

# Clock buffers on the scan clock's way to the muxes
source flow/cluster/scan_clock.tcl

# Stitch the chains again in clock tree order. The stitch at placement goes by location alone, and
# its links between clock gate branches took most of the hold buffers.
source flow/cluster/scan_order.tcl

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Delay the ring tree to the core tree's arrival in shift mode, where both muxes pass scan_clk
# and the chains cross between the trees (286 ps of hold missed without it). The two clocks are
# asynchronous in functional mode, so the delay changes nothing there. The first two cells
# measure the delay of one.
proc ring_delay_chain {count} {
    set block [ord::get_db_block]
    set mux_output [[$block findInst u_ring_clock_mux.u_mux] findITerm Y]
    set root [$mux_output getNet]
    # Take out an earlier chain, and join the tree to the mux again
    foreach inst [$block getInsts] {
        if {[string match ring_clock_delay_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    set tail [$block findNet ring_clock_delay_tail]
    if {$tail ne "NULL"} {
        foreach iterm [$tail getITerms] {
            $iterm disconnect
            $iterm connect $root
        }
        odb::dbNet_destroy $tail
    }
    foreach net [$block getNets] {
        if {[string match ring_clock_delay_net_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    if {$count == 0} {
        return
    }
    # Move the tree's first cells to a tail net, and chain the delay cells from the mux to it
    set tail [odb::dbNet_create $block ring_clock_delay_tail]
    $tail setSigType CLOCK
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tail
        }
    }
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set location [[$block findInst u_ring_clock_mux.u_mux] getLocation]
    set previous $root
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master ring_clock_delay_$index]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $previous
        if {$index == $count - 1} {
            set next $tail
        } else {
            set next [odb::dbNet_create $block ring_clock_delay_net_$index]
            $next setSigType CLOCK
        }
        [$cell findITerm Y] connect $next
        $cell setDoNotTouch 1
        set previous $next
    }
}

# The registers of each tree, found in functional mode, where each tree has its own clock
proc standard_cell_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni {epc_tile fakeram_256x128}} {
            lappend pins $pin
        }
    }
    return $pins
}
set ::core_clock_pins [standard_cell_clock_pins core_clk]
set ::ring_clock_pins [standard_cell_clock_pins ring_clk]
puts "cts: [llength $::core_clock_pins] core and [llength $::ring_clock_pins] ring register clock pins"

# Mean late arrival of scan_clk at the core registers less that at the ring registers, in shift
# mode at the slow corner. The session keeps the functional constants unless they are taken off:
# scan_clk is held low there, which would block the shift clock.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc ring_clock_lag {} {
    estimate_parasitics -placement
    return [expr {[mean_arrival $::core_clock_pins] - [mean_arrival $::ring_clock_pins]}]
}
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_clk]
read_sdc constraints/epc_cluster_shift.sdc
set_propagated_clock [all_clocks]
set lag [ring_clock_lag]
ring_delay_chain 2
set lag_after [ring_clock_lag]
puts [format "cts: ring registers %.1f ps ahead of the core registers in shift, with two delay cells %.1f ps" $lag $lag_after]
set cell_delay [expr {($lag - $lag_after) / 2.0}]
if {$cell_delay <= 0} {
    error "cts: two delay cells did not delay the ring clock's tree"
}
set cells [expr {max(0, round($lag / $cell_delay))}]
ring_delay_chain $cells
# One cell more or less where that leaves the trees closer
set left [ring_clock_lag]
set step [expr {$left > 0 ? 1 : -1}]
if {$cells + $step >= 0} {
    ring_delay_chain [expr {$cells + $step}]
    if {abs([ring_clock_lag]) < abs($left)} {
        incr cells $step
    } else {
        ring_delay_chain $cells
    }
}
puts [format "cts: %d delay cells of %.1f ps in front of the ring clock's tree, %.1f ps left in shift" \
    $cells $cell_delay [ring_clock_lag]]

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# Balance the core tree's ends and the tiles' clock pins first, so that the SRAM clocks below
# are set against the registers' and the tiles' final arrivals
source flow/cluster/clock_balance.tcl

# Clock the SRAMs ahead of the registers that feed them. The SRAM's view holds its inputs for
# 50 ps at every corner, more than a register's clock to output at FF, so a balanced SRAM clock
# left its inputs about 30 ps short of hold. Each round moves an SRAM's clock one level up the tree
# where the SRAM's inputs miss the hold target, and takes the move back where their setup slack
# falls below the floor (they had over 200 ps at placement) or the hold slack at its outputs'
# loads below another.
# A move does not join the SRAM's buffer to the upper net itself: its wire to the SRAM, up to a
# few hundred microns, then loaded the tree's upper stages, which slowed them by 75 to 115 ps and
# made the registers below them, the crossbar's schedule rows among them, 120 ps late. It joins a
# tap buffer beside the upper net's driver instead, one for each tree buffer, which drives the
# wires to the SRAMs moved there.
proc sram_input_slacks {name} {
    set hold 1e9
    set setup 1e9
    foreach pin [get_pins -of_objects [get_cells [list $name]] -filter "direction == input"] {
        if {[string match */clk [get_full_name $pin]]} continue
        foreach {kind property} {hold slack_min setup slack_max} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && $value < [set $kind]} {
                set $kind $value
            }
        }
    }
    list $hold $setup
}

# Worst hold slack at the loads of an SRAM's outputs, the tiles' instruction pins: the SRAM's
# typical-only view keeps its clock to output at the slow corner, where the tile's view holds its
# pins about 200 ps, so an SRAM clocked far ahead of its tile misses hold there
proc sram_output_hold {name} {
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells [list $name]] -filter "direction == output"] {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $hold} {
            set hold $value
        }
    }
    return $hold
}
set sram_output_floor 10

# The tree buffer above a net: its driver, or for a tap's net the buffer beside which the tap stands
proc sram_tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set cell [$driver getInst]
    if {[string match sram_clock_tap_* [$cell getName]]} {
        set cell [[[[$cell findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match clkbuf_* [$cell getName]]} {
        return NULL
    }
    return $cell
}

# The tap's net beside a tree buffer, made on first use
set sram_tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_taps {}
proc sram_tap_net {cell} {
    set name [$cell getName]
    if {[dict exists $::sram_taps $name]} {
        return [[[$::block findInst [dict get $::sram_taps $name]] findITerm Y] getNet]
    }
    set index [dict size $::sram_taps]
    set tap [odb::dbInst_create $::block $::sram_tap_master sram_clock_tap_$index]
    set net [odb::dbNet_create $::block sram_clock_tap_net_$index]
    $net setSigType CLOCK
    [$tap findITerm A] connect [[$cell findITerm A] getNet]
    [$tap findITerm Y] connect $net
    $tap setLocation {*}[$cell getLocation]
    $tap setPlacementStatus PLACED
    dict set ::sram_taps $name sram_clock_tap_$index
    return $net
}

set sram_hold_target 15
set sram_setup_floor 80
set sram_fixed {}
set sram_levels {}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set moved {}
    dict for {index name} $sram_cells {
        if {[dict exists $sram_fixed $index]} continue
        if {[lindex [sram_input_slacks $name] 0] >= $sram_hold_target} continue
        set input [[$block findInst sram_clock_buffer_$index] findITerm A]
        set net [$input getNet]
        set parent [sram_tree_parent $net]
        if {$parent eq "NULL"} {
            dict set sram_fixed $index 1
            continue
        }
        $input disconnect
        $input connect [sram_tap_net $parent]
        lappend moved $index $net
    }
    if {[llength $moved] == 0} break
    estimate_parasitics -placement
    set undone 0
    foreach {index net} $moved {
        set name [dict get $sram_cells $index]
        if {[lindex [sram_input_slacks $name] 1] < $sram_setup_floor
                || [sram_output_hold $name] < $sram_output_floor} {
            set input [[$block findInst sram_clock_buffer_$index] findITerm A]
            $input disconnect
            $input connect $net
            dict set sram_fixed $index 1
            incr undone
        } else {
            dict incr sram_levels $index
        }
    }
    puts "cts: SRAM clocks, round $round: [expr {[llength $moved] / 2 - $undone}] moved up a level, $undone taken back"
}

# Remove the taps that the moves taken back left without a load
set sram_taps_used 0
dict for {name tap} $sram_taps {
    set cell [$block findInst $tap]
    set net [[$cell findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
        incr sram_taps_used
        continue
    }
    foreach iterm [$cell getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
}
puts "cts: $sram_taps_used tap buffers drive the SRAM clocks that moved"
estimate_parasitics -placement
set sram_hold 1e9
set sram_setup 1e9
set sram_output 1e9
dict for {index name} $sram_cells {
    lassign [sram_input_slacks $name] hold setup
    set sram_hold [expr {min($sram_hold, $hold)}]
    set sram_setup [expr {min($sram_setup, $setup)}]
    set sram_output [expr {min($sram_output, [sram_output_hold $name])}]
}
puts [format "cts: %d SRAM clocks moved up, by %d levels in all; SRAM inputs hold %.1f ps, setup %.1f ps; outputs hold %.1f ps" \
    [dict size $sram_levels] [tcl::mathop::+ 0 {*}[dict values $sram_levels]] $sram_hold $sram_setup $sram_output]

report_macros 5_cts_before_repair

# Repair setup, then hold at both corners. The SRAM inputs need hold buffers at every corner,
# since their only view is typical and carries its hold time into the fast corner. Hold repair
# pads only the ends that miss the margin: padding every end up to it took 33,528 buffers on the
# first routed cluster, 14,257 of them in front of scan inputs that already met hold. The option
# is the tool's own, so it comes from the tool layer as HOLD_TOOL_ARGS.
set hold_args [expr {[info exists ::env(HOLD_TOOL_ARGS)] ? $::env(HOLD_TOOL_ARGS) : ""}]
repair_timing -setup
repair_timing -hold -hold_margin 5 {*}$hold_args

# Hold in shift mode too, where scan_clk clocks both trees: the chain links and the bridge's
# paths between the ring and core registers are timed only there. Then back to functional mode.
# The session keeps the functional constants unless they are taken off: scan_clk is held low
# there, which would block the shift clock
unset_case_analysis [get_ports scan_clk]
read_sdc constraints/epc_cluster_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: shift mode hold %.1f ps before repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin 5 {*}$hold_args
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_stage 5_cts
report_macros 5_cts
write_db $::env(OUTPUT).odb
