# Hold buffers by class of end

proc fail {text} {
    puts "FAIL: hold classes: $text"
    exit 1
}

foreach name {INPUT LIBS_FAST MODES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set (run it through make)"
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $::env(INPUT) {*}$spef {*}$::env(LIBS_FAST)] {
    if {![file isfile $file]} {
        fail "$file does not exist"
    }
}

# Read the layout and its extraction at the fast corner
read_db $::env(INPUT)
foreach library $::env(LIBS_FAST) {
    read_liberty $library
}
set block [ord::get_db_block]
set design [$block getName]

# Without an extraction, as before routing, the wires are estimated from the placement
if {$spef eq ""} {
    if {![info exists ::env(PLATFORM_DIR)]} {
        fail "PLATFORM_DIR is not set, and the wires need its values without an extraction"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_wire_rc -clock -layer M5
    puts "hold classes: $::env(INPUT) with wires estimated from the placement at the fast corner"
} else {
    set channel [open $spef]
    set spef_design ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> spef_design]} break
    }
    close $channel
    if {$spef_design ne $design} {
        fail "$spef extracts design '$spef_design', the database holds '$design'"
    }
    if {[catch {read_spef $spef} message]} {
        fail "$spef could not be read: $message"
    }
    puts "hold classes: $::env(INPUT) with $spef at the fast corner"
}

# Load the constraints of one mode; the functional constants stay set unless they are taken off
proc load_mode {sdc} {
    catch {unset_case_analysis [get_ports {test_mode scan_en scan_clk}]}
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$::spef eq ""} {
        estimate_parasitics -placement
    }
}

proc is_hold_buffer {inst} {
    expr {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# Hold buffers and the first of each chain, the one whose input no hold buffer drives
set buffers {}
set heads {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    if {![is_hold_buffer $inst]} {
        fail "[$inst getName] is named as a hold buffer but is a [[$inst getMaster] getName]"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
        fail "hold buffer [$inst getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
        lappend heads $inst
    }
}
puts "hold classes: [llength $buffers] hold buffers in [llength $heads] chains"

# Walk a chain through its buffers to the pins that it serves: {buffers ends}, an end being
# {pin instance/pin} or {port name}
proc chain_of {head} {
    set members {}
    set ends {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        lappend members $inst
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend queue $load
            } else {
                lappend ends [list pin "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
    }
    if {[llength $ends] == 0} {
        fail "chain from [$head getName] serves no pin"
    }
    list $members $ends
}

# Class of a timing end, or empty where the pin is no end
proc end_class {kind name} {
    if {$::design eq "epc_tile"} {
        return [tile_end_class $kind $name]
    }
    if {$kind eq "port"} {
        return [expr {[string match {scan_out\[*\]} $name] ? "scan out of tiles" : "other functional"}]
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        fail "pin name $name could not be parsed"
    }
    set cell [get_cells -quiet [list $inst_name]]
    if {[llength $cell] != 1} {
        fail "instance $inst_name not found"
    }
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        epc_tile {
            return [expr {[string match {scan_in\[*\]} $pin] ? "scan into tiles" : "tile inputs"}]
        }
        fakeram_* {
            switch -glob -- $pin {
                addr_in* { return "SRAM address" }
                wd_in* { return "SRAM write data" }
                default { return "SRAM controls" }
            }
        }
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        return ""
    }
    if {$pin ne "SI"} {
        return "other functional"
    }
    switch -glob -- $inst_name {
        u_crossbar.g_row* { return "scan, crossbar schedule" }
        u_sequencer_*.g_entry* { return "scan, block tables" }
        u_bank_*.wdata_q* - u_write_data.cmd_wdata* { return "scan, write data" }
        default { return "scan, other top flops" }
    }
}

# Classes of the tile's ends, by the register that a chain serves
proc tile_end_class {kind name} {
    if {$kind eq "port"} {
        return [expr {[string match {scan_out\[*\]} $name] ? "scan out" : "other functional"}]
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        fail "pin name $name could not be parsed"
    }
    set cell [get_cells -quiet [list $inst_name]]
    if {[llength $cell] != 1} {
        fail "instance $inst_name not found"
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        return ""
    }
    switch -glob -- $inst_name {
        *.u_lane.instr* { set register "instruction registers" }
        *.u_lane.net_store* - *.u_lane.g_net_group* { set register "net stores" }
        *.u_lane.state_store* - *.u_lane.g_state_group* { set register "state stores" }
        default { set register "other tile flops" }
    }
    if {$pin eq "SI"} {
        return "scan, $register"
    }
    return [expr {$register eq "instruction registers" ? "instruction words" : "other functional"}]
}

# Hold slack at an end pin and the slack that it would have without the chain, in ps: the slack
# less the chain's delay, which is the minimum arrival at the end less that at the chain's
# input, taken edge by edge. Empty where the pin has no hold check in the mode.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}
proc end_slacks {kind name head_input} {
    set pin [expr {$kind eq "port" ? [get_ports [list $name]] : [get_pins [list $name]]}]
    set with ""
    set without ""
    foreach edge {rise fall} {
        set slack [get_property $pin slack_min_$edge]
        set arrival [get_property $pin arrival_min_$edge]
        set start [get_property $head_input arrival_min_$edge]
        if {![finite $slack]} continue
        if {![finite $arrival] || ![finite $start]} {
            fail "$name has a hold slack but no arrival on its $edge edge"
        }
        set bare [expr {$slack - ($arrival - $start)}]
        set with [expr {$with eq "" ? $slack : min($with, $slack)}]
        set without [expr {$without eq "" ? $bare : min($without, $bare)}]
    }
    list $with $without
}

# Gather every chain, its ends and their slacks in each mode
set chains {}
set slacks {}
foreach head $heads {
    lassign [chain_of $head] members ends
    lappend chains [list $head $members $ends]
}
set modes {}
foreach entry $::env(MODES) {
    if {![regexp {^(\w+)=(.+)$} $entry -> mode sdc] || ![file isfile $sdc]} {
        fail "mode '$entry' is not NAME=SDC with an existing file"
    }
    lappend modes $mode
    load_mode $sdc
    set worst [sta::worst_slack -min]
    puts [format "hold classes: %s mode, worst hold %.1f ps" $mode $worst]
    set index 0
    foreach chain $chains {
        lassign $chain head members ends
        set head_input [get_pins [list "[$head getName]/A"]]
        foreach end $ends {
            dict set slacks $index $end $mode [end_slacks {*}$end $head_input]
        }
        incr index
    }
}

# Class of each chain from its worst end, through the logic to the timed end where it serves a gate
set stats {}
set groups {}
set index 0
set unclassified {}
foreach chain $chains {
    lassign $chain head members ends
    set worst_end [lindex $ends 0]
    set worst_value ""
    foreach end $ends {
        foreach mode $modes {
            set bare [lindex [dict get $slacks $index $end $mode] 1]
            if {$bare ne "" && ($worst_value eq "" || $bare < $worst_value)} {
                set worst_value $bare
                set worst_end $end
            }
        }
    }
    set class [end_class {*}$worst_end]
    if {$class eq ""} {
        lassign $worst_end kind name
        foreach mode $modes {
            set paths [find_timing_paths -path_delay min -through [get_pins [list $name]] -group_path_count 1]
            if {[llength $paths]} {
                set endpoint [get_property [lindex $paths 0] endpoint]
                set end_kind [expr {[$endpoint is_top_level_port] ? "port" : "pin"}]
                set class [end_class $end_kind [get_full_name $endpoint]]
                break
            }
        }
    }
    if {$class eq ""} {
        lappend unclassified "[$head getName] -> [lindex $worst_end 1]"
        incr index
        continue
    }
    regsub -all {\d+} [lindex $worst_end 1] N pattern
    set count [expr {[dict exists $groups $class $pattern] ? [dict get $groups $class $pattern] : 0}]
    dict set groups $class $pattern [expr {$count + [llength $members]}]
    dict update stats $class entry {
        dict incr entry chains
        dict incr entry buffers [llength $members]
        dict incr entry ends [llength $ends]
        foreach end $ends {
            foreach mode $modes {
                lassign [dict get $slacks $index $end $mode] with without
                foreach key [list with_$mode without_$mode] value [list $with $without] {
                    if {$value ne "" && (![dict exists $entry $key] || $value < [dict get $entry $key])} {
                        dict set entry $key $value
                    }
                }
            }
        }
    }
    incr index
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] chains end at no timed end: [join [lrange $unclassified 0 9] {, }]"
}

# Ends that take the most buffers in each class
dict for {class counts} $groups {
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    foreach {pattern count} [lrange $ranked 0 7] {
        puts [format "hold classes: %-24s %6d %s" $class $count $pattern]
    }
}

# Table, with the mode columns in the order given
if {$design eq "epc_tile"} {
    set order {"scan, instruction registers" "scan, net stores" "scan, state stores"
        "scan, other tile flops" "scan out" "instruction words" "other functional"}
} else {
    set order {"scan, crossbar schedule" "scan, block tables" "scan, write data" "scan, other top flops"
        "scan into tiles" "scan out of tiles" "SRAM address" "SRAM write data" "SRAM controls"
        "tile inputs" "other functional"}
}
set header [format "%-24s %7s %7s %7s" class buffers chains ends]
foreach mode $modes {
    append header [format " %9s %9s" "$mode" "bare"]
}
set lines [list $header]
set totals {}
foreach class $order {
    if {![dict exists $stats $class]} {
        set entry {chains 0 buffers 0 ends 0}
    } else {
        set entry [dict get $stats $class]
    }
    set line [format "%-24s %7d %7d %7d" $class [dict get $entry buffers] [dict get $entry chains] [dict get $entry ends]]
    foreach key {buffers chains ends} {
        dict incr totals $key [dict get $entry $key]
    }
    foreach mode $modes {
        foreach key [list with_$mode without_$mode] {
            if {[dict exists $entry $key]} {
                append line [format " %9.1f" [dict get $entry $key]]
            } else {
                append line [format " %9s" -]
            }
        }
    }
    lappend lines $line
}
lappend lines [format "%-24s %7d %7d %7d" total [dict get $totals buffers] [dict get $totals chains] [dict get $totals ends]]
if {[dict get $totals buffers] != [llength $buffers]} {
    fail "the classes hold [dict get $totals buffers] of [llength $buffers] hold buffers"
}
puts "hold classes: worst hold slack in ps with the buffers (mode) and without them (bare)"
puts [join $lines \n]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set channel [open $::env(REPORT) w]
    puts $channel [join $lines \n]
    close $channel
    puts "hold classes: table in $::env(REPORT)"
}
