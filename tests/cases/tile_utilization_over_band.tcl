# Utilization over the band

read_db $::env(INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]

# Add unconnected buffers for 2% of the core
set area [expr {double([$core dx]) * [$core dy] * 0.02}]
set count [expr {int(ceil($area / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master "extra_buffer_$index"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "case: $count buffers added"
write_db $::env(OUTPUT)
