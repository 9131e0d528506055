# Instruction pin on the east edge

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Move one instruction pin of lane 10 to the east edge
set x [expr {[$die xMax] / double($dbu)}]
set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
place_pin -pin_name {instr_word[700]} -layer M4 -location [list $x $y] -force_to_die_boundary
write_db $::env(OUTPUT)
