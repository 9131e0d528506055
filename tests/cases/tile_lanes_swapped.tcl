# Lanes 0 and 1 swapped on the north edge

read_db $::env(INPUT)
set block [ord::get_db_block]

proc pin_place {block name} {
    set dbu [$block getDbUnitsPerMicron]
    set shape [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {[$shape yMax] / double($dbu)}] \
        [[$shape getTechLayer] getName]
}

# Give the first pin of lane 0 the place of the first pin of lane 1, and the reverse
lassign [pin_place $block {instr_word[0]}] x0 y0 layer0
lassign [pin_place $block {instr_word[64]}] x1 y1 layer1
place_pin -pin_name {instr_word[0]} -layer $layer1 -location [list $x1 $y1] -force_to_die_boundary
place_pin -pin_name {instr_word[64]} -layer $layer0 -location [list $x0 $y0] -force_to_die_boundary
write_db $::env(OUTPUT)
