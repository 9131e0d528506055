# Cluster hold ECO

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/route_steps.tcl
source flow/cluster/macro_report.tcl
set reports $::env(BLOCK_DIR)/reports
set block [ord::get_db_block]

# Time the routed layout on its own extraction at both corners
set routed_spef [file rootname $::env(INPUT)].spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set hold_before [sta::worst_slack -min]
puts [format "eco: hold before %.1f ps, setup %.1f ps" $hold_before [sta::worst_slack -max]]

# Each net's pins and the places of their cells, to find the nets that the repair touches
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set_routing_layers -signal M2-M7 -clock M6-M7
remove_fillers
set before [net_signatures $block]
global_route -start_incremental

# Repair slew and load with the modes' constants lifted. Sign-off checks the slew of every net,
# also of those that both modes hold constant, which the repairs so far left alone: the first
# whole run of this layout found the core clock mux select at 0.384 ns and a branch of the scan
# enable tree at 0.335 ns, against 0.32 at SS. Its extraction read these slews up to 5% above the
# router's, so 10% is kept in hand.
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Pad the ends that come within a margin of missing hold; the option that leaves the other ends
# alone is the tool's own, and comes from the tool layer as HOLD_TOOL_ARGS. Sign-off's extraction
# reads hold at FF up to 8.7 ps worse than the router's on the same ends (14,549 ends under 20 ps
# compared on the 4101344 layout), so the margin is 12 ps.
set hold_margin 12
set hold_args [expr {[info exists ::env(HOLD_TOOL_ARGS)] ? $::env(HOLD_TOOL_ARGS) : ""}]
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_args
}
# The same in shift mode, where scan_clk clocks the ring and core trees alike
# The session keeps the functional constants unless they are taken off: scan_clk is held low
# there, which would block the shift clock
unset_case_analysis [get_ports scan_clk]
read_sdc constraints/epc_cluster_shift.sdc
set_propagated_clock [all_clocks]
set shift_hold_before [sta::worst_slack -min]
puts [format "eco: shift mode hold before %.1f ps" $shift_hold_before]
if {$shift_hold_before < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_args
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Put a buffer back between each data input port and its logic. Setup repair after placement can
# take a port buffer out (ring_in_valid met an AND gate directly in the layout of 282e30f), and
# sign-off wants one at every port. The clock ports feed the clock muxes, and the test ports are
# constants in both modes' case analysis.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk scan_clk test_mode scan_en}} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
        puts "eco: buffer put back at input port $name"
        incr port_buffers
    }
}
puts "eco: $port_buffers port buffers put back"
detailed_placement
check_placement

# Take the wires off every net whose pins changed or whose cells moved, so that both routers
# route them again
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental

set violations [route_in_detail $reports/8_eco_drc.rpt M7]

# Fill, write, extract and time the layout after the ECO
write_routed_layout
report_stage 8_eco
report_macros 8_eco

set channel [open $::env(OUTPUT).summary.txt a]
puts $channel [format "router violations %d, nets routed again %d, hold before %.1f ps, shift hold before %.1f ps" \
    $violations $touched $hold_before $shift_hold_before]
close $channel

# Stop on violations that signoff/pending does not list
stop_on_router_violations epc_cluster $violations $reports/8_eco_drc.rpt signoff/pending
