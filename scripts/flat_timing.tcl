# Flat timing of the cluster and its tiles

set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set label "$mode $corner"
file mkdir [file dirname $output]

proc fail_check {message} {
    puts "FAIL: flat_timing $::label: $message"
    exit 1
}

foreach name {LIBS MACRO_LIBS TOP TOP_NETLIST TOP_SPEF BLOCK BLOCK_NETLIST BLOCK_SPEF SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_check "$name is not set"
    }
}
foreach file [concat $::env(LIBS) $::env(MACRO_LIBS) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
        $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        fail_check "$file does not exist"
    }
}

# Libraries of the corner, and the macros' own views
foreach library $::env(LIBS) {
    read_liberty $library
}
set cell_libraries [lmap library [get_libs *] { get_name $library }]
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
set macro_cells {}
foreach library [get_libs *] {
    if {[get_name $library] ni $cell_libraries} {
        lappend macro_cells {*}[lmap cell [get_lib_cells [get_name $library]/*] { get_name $cell }]
    }
}

# Both netlists, linked with the hierarchy kept, so that each copy of the block holds the
# block's own cells
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
set copies {}
foreach cell [get_cells -filter "ref_name == $::env(BLOCK)" *] {
    lappend copies [get_full_name $cell]
}
if {![llength $copies]} {
    fail_check "the top holds no copy of $::env(BLOCK)"
}
puts "flat_timing $label: [llength $copies] copies of $::env(BLOCK): $copies"

# Wires of the top, then the block's extracted wires in each copy
read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
}

# Clocks propagated through every tree. A placed top has no tree of its own yet, and a clock
# propagated from its port would reach the registers through one unbuffered net, so there every
# clock stays ideal, the blocks' trees too, and the budgets count from the clock edge.
set top_tree [expr {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE)}]
set ::clock_tree_built $top_tree
read_sdc $::env(SDC_FILE)
if {$top_tree} {
    set_propagated_clock [all_clocks]
    puts "flat_timing $label: clocks propagated through the trees of the top and of every copy"
} else {
    puts "flat_timing $label: the top has no clock tree, so every clock is ideal"
}

# Nets left without wires. Tie cells and outputs that drive nothing need none, and any other
# driver without wires would be timed as if it had no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail_check "unparsed line in the annotation report: $line"
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        continue
    }
    lappend missing $name
}
if {[llength $missing]} {
    fail_check "[llength $missing] drivers have no wires in the SPEF files: [lrange $missing 0 9]"
}

# Worst slack between registers and macros on each side. Ports are left to sign-off: their
# budgets count from the mean clock arrival at the top's own registers, and in a flat session
# the blocks' registers would move that reference.
set registers [all_registers]
proc worst_slack {side} {
    set paths [find_timing_paths -path_delay $side -from $::registers -to $::registers -sort_by_slack]
    if {![llength $paths]} {
        fail_check "no $side path between registers was found"
    }
    return [get_property [lindex $paths 0] slack]
}
set setup [worst_slack max]
set hold [worst_slack min]
set boundary [get_pins [lmap copy $copies { string cat $copy /* }]]
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -from $registers -to $registers -group_path_count 3 \
        -fields {slew capacitance fanout} -digits 1 > $output.$name.txt
    report_checks -path_delay $side -from $registers -to $registers -through $boundary \
        -group_path_count 5 -fields {slew capacitance} -digits 1 > $output.${name}_boundary.txt
}
report_clock_latency -digits 1 > $output.latency.txt

# Worst paths that cross a block's edge, and those that start and end inside one copy, one line each
proc path_lines {side label arguments} {
    set lines {}
    set seen {}
    foreach path [find_timing_paths -path_delay $side {*}$arguments -group_path_count 5 -sort_by_slack] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        if {"$from $to" in $seen} {
            continue
        }
        lappend seen "$from $to"
        lappend lines [format "  %-6s %-5s %8.1f ps  %s -> %s" $label $side [get_property $path slack] $from $to]
    }
    return [lrange $lines 0 4]
}
set lines {}
foreach side {max min} {
    lappend lines {*}[path_lines $side across [list -from $registers -to $registers -through $boundary]]
}
set starts [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
set ends [lmap pin [all_registers -data_pins] { get_full_name $pin }]
foreach side {max min} {
    set inside {}
    foreach copy $copies {
        set from [lsearch -all -inline -glob $starts $copy/*]
        set to [lsearch -all -inline -glob $ends $copy/*]
        set worst [find_timing_paths -path_delay $side -from [get_pins $from] -to [get_pins $to]]
        if {[llength $worst]} {
            lappend inside [list [get_property [lindex $worst 0] slack] $copy [lindex $worst 0]]
        }
    }
    set worst [lindex [lsort -real -index 0 $inside] 0]
    if {[llength $worst]} {
        set path [lindex $worst 2]
        lappend lines [format "  %-6s %-5s %8.1f ps  %s -> %s" inside $side [lindex $worst 0] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Clock arrival at the registers of the top, of each copy and of the macros, for the clock
# that reaches the blocks' registers
set clock_pins [all_registers -clock_pins]
set block_clock ""
foreach pin $clock_pins {
    if {[string match [lindex $copies 0]/* [get_full_name $pin]] && [llength [get_property $pin clocks]]} {
        set block_clock [get_name [lindex [get_property $pin clocks] 0]]
        break
    }
}
set groups [dict create]
foreach pin $clock_pins {
    if {$block_clock ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        continue
    }
    set name [get_full_name $pin]
    set group top
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_cells} {
        set group macros
    }
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            set group $copy
            break
        }
    }
    dict lappend groups $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set arrival_lines {}
dict for {group times} $groups {
    set early [lmap time $times { lindex $time 0 }]
    set late [lmap time $times { lindex $time 1 }]
    lappend arrival_lines [format "  clock  %-9s %6d pins, %s arrives %.1f to %.1f ps, late mean %.1f ps" $group \
        [llength $times] $block_clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# Skew and insertion delay of that clock across the hierarchy: the late arrivals at the clock pins
# of the top's registers and of every copy's registers, the SRAMs left out. Checked against
# MAX_SKEW and MAX_INSERTION (ps) where the caller gives them, once the top has a tree.
set tree_line ""
set tree_failures {}
if {$top_tree} {
    set late_all {}
    dict for {group times} $groups {
        if {$group ne "macros"} {
            lappend late_all {*}[lmap time $times { lindex $time 1 }]
        }
    }
    if {![llength $late_all]} {
        fail_check "no register clock pin of $block_clock was found for the skew check"
    }
    set skew [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]
    set insertion [expr {[tcl::mathop::+ {*}$late_all] / [llength $late_all]}]
    set tree_line [format "%s skew %.1f ps, insertion delay %.1f ps (mean) at %d register clock pins" \
        $block_clock $skew $insertion [llength $late_all]]
    foreach {name value} [list MAX_SKEW $skew MAX_INSERTION $insertion] {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            if {![string is double -strict $::env($name)]} {
                fail_check "$name '$::env($name)' is no number"
            }
            if {$value > $::env($name)} {
                lappend tree_failures [format "%s %.1f ps is over %s ps" \
                    [expr {$name eq "MAX_SKEW" ? "skew" : "insertion delay"}] $value $::env($name)]
            }
        }
    }
}

# Summary and verdict
set summary [format "setup %.1f ps, hold %.1f ps between registers" $setup $hold]
if {$tree_line ne ""} {
    append summary ", $tree_line"
}
puts "flat_timing $label: $summary"
puts "flat_timing $label: worst paths across the edge of $::env(BLOCK) and inside one copy:"
puts [join $lines \n]
puts "flat_timing $label: clock arrival at the registers:"
puts [join $arrival_lines \n]
set channel [open $output.summary.txt w]
puts $channel "$label: $summary"
puts $channel [join $lines \n]
puts $channel [join $arrival_lines \n]
close $channel

set failures {}
if {$setup < 0} {
    lappend failures [format "setup slack %.1f ps is negative" $setup]
}
if {$hold < 0} {
    lappend failures [format "hold slack %.1f ps is negative" $hold]
}
lappend failures {*}$tree_failures
if {[llength $failures]} {
    fail_check [join $failures ", "]
}
puts "PASS: flat_timing $label: $summary"
