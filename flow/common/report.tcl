# Stage reports

# Write the timing, clock and area reports of a stage, and its summary line
proc report_stage {stage} {
    set reports $::env(BLOCK_DIR)/reports
    file mkdir $reports
    set block [ord::get_db_block]

    # Paths at each corner
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 5 \
            -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_paths_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 \
            > $reports/${stage}_hold_paths_$corner.txt
        report_clock_skew -scenes $corner -digits 3 > $reports/${stage}_skew_$corner.txt
        report_clock_latency -scenes $corner -digits 3 > $reports/${stage}_latency_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
    report_design_area > $reports/${stage}_area.txt

    # Cells and utilization without taps
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set summary [format "cells %d area %.1f utilization %.3f" $cells $area [expr {$area / $core_area}]]

    # Slack and clock arrival at each corner. The spread runs from the earliest early to the latest
    # late arrival at a register, so it holds the derates too. The skew report's worst pair can be
    # a lane clock gate's enable check, and is left out of the summary.
    foreach corner {slow fast} {
        with_output_to_variable latency {report_clock_latency -scenes $corner -digits 3}
        set early 0.0
        set late 0.0
        regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $latency -> early late
        append summary [format " | %s wns %.1f tns %.1f hold %.1f hold_tns %.1f latency %.1f..%.1f mean %.1f spread %.1f" \
            $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
            $early $late [mean_clock_arrival core_clk $corner] [expr {$late - $early}]]
    }
    puts "$stage: $summary"
    set channel [open $::env(OUTPUT).summary.txt w]
    puts $channel $summary
    close $channel
}
