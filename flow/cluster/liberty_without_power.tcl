# Liberty copy without power groups

# Read the view: tclsh liberty_without_power.tcl IN.lib OUT.lib
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

set kept ""
set position 0
set removed 0
# Drop each internal_power and leakage_power group, and keep the timing groups as they are
set pattern {(?:^|\n)[ \t]*(?:internal_power|leakage_power)[ \t]*\([^)]*\)[ \t]*\{}
while {[regexp -start $position -indices $pattern $text match]} {
    lassign $match first last
    append kept [string range $text $position [expr {$first - 1}]]

    # Skip to the brace that closes the group
    set depth 1
    set index [expr {$last + 1}]
    while {$depth > 0 && $index < [string length $text]} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
        incr index
    }
    set position $index
    incr removed
}
append kept [string range $text $position end]

# Drop the cell leakage attribute
regsub -all -line {^[ \t]*cell_leakage_power[ \t]*:[^;]*;[ \t]*\n} $kept "" kept

set handle [open $target w]
puts -nonewline $handle $kept
close $handle
puts "liberty_without_power: $removed power groups removed, written $target"
