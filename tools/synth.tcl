# Synthesis of one level

# Read the arguments
set arguments [dict create -params {} -lefs {} -dont_use {} -keep_cells {} -threads 1 -slvt_share 0.32 \
    -effort medium]
foreach {key value} $argv {
    dict set arguments $key $value
}
foreach key {-top -rtl -libs -sdc -out} {
    if {![dict exists $arguments $key]} {
        error "synth.tcl: $key is missing"
    }
}
set out [dict get $arguments -out]
file mkdir $out
puts "synthesis: [dict get $arguments -top] into $out"

set_thread_count [dict get $arguments -threads]

# Libraries: the first sets the units, macros come last
foreach library [dict get $arguments -libs] {
    read_liberty $library
}
foreach lef [dict get $arguments -lefs] {
    read_lef $lef
}
set_dont_use [dict get $arguments -dont_use]

# Ties and port buffers
if {[dict exists $arguments -tie_high]} {
    set_tie_cells -high [dict get $arguments -tie_high] -low [dict get $arguments -tie_low]
}
if {[dict exists $arguments -port_buffer]} {
    set_port_buffer [dict get $arguments -port_buffer]
}

# Keep every register of the RTL, stored as written, so that the register-level checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach assignment [dict get $arguments -params] {
    lappend parameters -parameter $assignment
}
read_rtl -top [dict get $arguments -top] {*}$parameters [dict get $arguments -rtl]
read_sdc -read_dir /opt/signoff [dict get $arguments -sdc]

# Keep the clock gates that the RTL places, also those that stay open
foreach pattern [dict get $arguments -keep_cells] {
    set kept [get_cells -hierarchical -filter "ref_name =~ $pattern"]
    puts "synthesis: [llength $kept] instances of $pattern kept"
    if {[llength $kept]} {
        set_dont_touch $kept
    }
}

synthesize -effort [dict get $arguments -effort] -stages $out/1_synth.stages

# Results
write_netlist $out/1_synth.v
report_cell_usage > $out/1_synth.cells.txt
report_results > $out/1_synth.results.txt
report_estimate -path_count 4 > $out/1_synth.estimate.txt
report_results

# Check the share of the fastest threshold
set all_cells [get_cells *]
set fast_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set share [expr {double([llength $fast_cells]) / [llength $all_cells]}]
set area 0.0
foreach cell $all_cells {
    set area [expr {$area + [get_property $cell area]}]
}
set summary [format "cells %d area %.1f slvt_cells %d slvt_share %.3f" \
    [llength $all_cells] $area [llength $fast_cells] $share]
puts "synthesis: $summary"
set channel [open $out/1_synth.summary.txt w]
puts $channel $summary
close $channel
if {$share > [dict get $arguments -slvt_share]} {
    puts "synthesis: SLVT share [format %.3f $share] over [dict get $arguments -slvt_share]"
    exit 1
}
