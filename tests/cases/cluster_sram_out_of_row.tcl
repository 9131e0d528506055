# SRAM moved out of its row

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lift the third SRAM of bank 5 by 2 um
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank_5\D.*sram\D*2\D} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 2 * $dbu}]
        $inst setPlacementStatus FIRM
        puts "case: [$inst getName] lifted"
        break
    }
}
write_db $::env(OUTPUT)
