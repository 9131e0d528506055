# Top segment of chain 9 bypassed

read_db $::env(INPUT)
set block [ord::get_db_block]
set tile [$block findInst u_tile_1]

# Feed the tile's scan_in[1] from the net of the port, and take the old segment off the port
set port_net [[$block findBTerm {scan_in[9]}] getNet]
set nets [list $port_net]
set cut {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend cut $iterm
        } elseif {[[$inst getMaster] getName] ne "epc_tile"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
foreach iterm $cut {
    puts "case: scan input of [[$iterm getInst] getName] cut"
    $iterm disconnect
}
set input [$tile findITerm {scan_in[1]}]
$input disconnect
$input connect $port_net
write_db $::env(OUTPUT)
