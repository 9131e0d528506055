# Scan outputs 0 and 1 crossed

read_db $::env(INPUT)
set block [ord::get_db_block]
set first [$block findBTerm {scan_out[0]}]
set second [$block findBTerm {scan_out[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(OUTPUT)
