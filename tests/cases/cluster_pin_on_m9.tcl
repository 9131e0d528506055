# Link pin on M9

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findBTerm link_out_ready] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name link_out_ready -layer M9 -location [list $x $y] -force_to_die_boundary
write_db $::env(OUTPUT)
