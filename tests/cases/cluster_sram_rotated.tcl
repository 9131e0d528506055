# SRAM turned upside down

read_db $::env(INPUT)
set block [ord::get_db_block]

# Turn the first SRAM of bank 3 by 180 degrees in its own place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank_3\D.*sram\D*0\D} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        puts "case: [$inst getName] turned"
        break
    }
}
write_db $::env(OUTPUT)
