# Channel between tiles 0 and 1 widened to 11 um

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [$block findInst u_tile_0]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - $dbu}] $y
$tile setPlacementStatus FIRM
write_db $::env(OUTPUT)
