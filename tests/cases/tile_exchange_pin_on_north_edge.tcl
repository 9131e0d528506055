# Exchange pin on the north edge

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move xchg_out[5] to the north edge, beside the last lane's pins
set x [expr {[$die xMax] / double($dbu) - 0.4}]
set y [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name {xchg_out[5]} -layer M5 -location [list $x $y] -force_to_die_boundary
write_db $::env(OUTPUT)
