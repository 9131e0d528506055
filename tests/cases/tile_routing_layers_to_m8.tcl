# Signal routing up to M8

read_db $::env(INPUT)
set block [ord::get_db_block]
$block setMaxRoutingLayer 8
write_db $::env(OUTPUT)
