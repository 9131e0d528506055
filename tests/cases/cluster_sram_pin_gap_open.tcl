# Pin gap of an SRAM left open

read_db $::env(INPUT)
set block [ord::get_db_block]

# Remove the blockage beside the pins of the first SRAM of bank 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank_0\D.*sram\D*0\D} [$inst getName]]} {
        set box [$inst getBBox]
        break
    }
}
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMax] == [$box xMin] && [$area yMin] == [$box yMin]} {
        odb::dbBlockage_destroy $blockage
        puts "case: blockage west of [$inst getName] removed"
    }
}
write_db $::env(OUTPUT)
