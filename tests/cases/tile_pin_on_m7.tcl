# Instruction pin on M7

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put instr_word[3] on M7 at its own place
set box [[lindex [[lindex [[$block findBTerm {instr_word[3]}] getBPins] 0] getBoxes] 0] getBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {[$box yMax] / double($dbu)}]
place_pin -pin_name {instr_word[3]} -layer M7 -location [list $x $y] -force_to_die_boundary
write_db $::env(OUTPUT)
