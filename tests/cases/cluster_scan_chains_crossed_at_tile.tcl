# Chains 0 and 1 crossed at the scan inputs of tile 0

read_db $::env(INPUT)
set block [ord::get_db_block]
set tile [$block findInst u_tile_0]
set first [$tile findITerm {scan_in[0]}]
set second [$tile findITerm {scan_in[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(OUTPUT)
