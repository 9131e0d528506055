# Cluster macro reports

# Path groups of the tile and SRAM interfaces, apart from the clocks' own paths
set tiles [get_cells -filter "ref_name == epc_tile" *]
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
group_path -name sram_to_tile -from $srams -to $tiles
group_path -name from_sram -from $srams
group_path -name to_sram -to $srams
group_path -name from_tile -from $tiles
group_path -name to_tile -to $tiles
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

# Latest arrival of the core clock's rising edge at a pin, in ps
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Write the clock arrival at the macros' clock pins beside the registers' mean, and the hold paths
# into the tiles and SRAMs, at each corner
proc report_macros {stage} {
    set reports $::env(BLOCK_DIR)/reports
    set channel [open $reports/${stage}_macro_clocks.txt w]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival core_clk $corner]
        puts $channel [format "%s registers: mean %.1f ps" $corner $mean]
        foreach {kind cells} [list tile $::tiles sram $::srams] {
            set early {}
            set late {}
            foreach cell $cells {
                set arrival [clock_pin_arrival [get_pins -of_objects $cell -filter "name == clk"] $corner]
                if {$arrival eq ""} {
                    puts $channel "$corner [get_full_name $cell]/clk: no core_clk arrival"
                    continue
                }
                lappend early [lindex $arrival 0]
                lappend late [lindex $arrival 1]
            }
            if {[llength $late]} {
                puts $channel [format "%s %s clock pins: %d, early %.1f..%.1f, late %.1f..%.1f ps" $corner $kind \
                    [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
                    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
            }
        }
        report_checks -path_delay min -scenes $corner -to $::tiles -group_path_count 5 -digits 3 \
            > $reports/${stage}_hold_tiles_$corner.txt
        report_checks -path_delay min -scenes $corner -to $::srams -group_path_count 5 -digits 3 \
            > $reports/${stage}_hold_srams_$corner.txt
    }
    close $channel
    puts "$stage macro clocks:"
    puts [string trimright [read [set channel [open $reports/${stage}_macro_clocks.txt]]]]
    close $channel
}
