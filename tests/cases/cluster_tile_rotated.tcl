# Tile 2 placed R0

read_db $::env(INPUT)
set block [ord::get_db_block]
set tile [$block findInst u_tile_2]
set location [$tile getLocation]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation {*}$location
$tile setPlacementStatus FIRM
write_db $::env(OUTPUT)
