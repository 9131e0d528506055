# Link pin on the south edge

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findBTerm {scan_in[0]}] getBBox]

# Put link_in_valid 2 um east of scan_in[0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}]
place_pin -pin_name link_in_valid -layer M5 -location [list $x 0] -force_to_die_boundary
write_db $::env(OUTPUT)
