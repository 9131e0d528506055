# Tile scan swap

source flow/common/open.tcl

# The tile holds no reset synchronizer, so every flop joins a chain
set scan_enable scan_en
set scan_exclude {}
source flow/common/scan_swap.tcl

write_db $::env(OUTPUT).odb
