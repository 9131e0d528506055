# Cluster clock tree

source flow/common/open.tcl
source flow/common/report.tcl
source flow/cluster/macro_report.tcl

# Estimate clock wires on M5, where the trunks run; signals stay on M2 to M7 below the supply layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Put a buffer of its own in front of each SRAM clock pin, beside the pin. The tree builder times
# macro pins apart from the registers, and clocked the SRAMs up to 90 ps after the flops that
# feed them. Behind a buffer of the design, an SRAM is balanced with the registers like a clock
# gate's branch.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_buffers {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set clock_pin [$inst findITerm clk]
    set root [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set box [$clock_pin getBBox]
    $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {[$box yMin] - $units}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers sram_clock_buffer_$index
    incr index
}
puts "cts: $index SRAM clock pins behind buffers of their own"
set_dont_touch [get_cells $sram_buffers]

# Build one tree behind each clock mux. The tiles' clock pins count with the insertion delay of
# their views, so the tree reaches them that much earlier than the registers and SRAMs. Without a
# bound the builder spent 604 ps of skew on timing, and the port registers then missed their
# budgets, so skew is held to 40 ps, within the port registers' 45 ps. The bound is an option of
# the tool's own tree builder, so it comes from the tool layer as CTS_TOOL_ARGS.
set skew_bound [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$skew_bound
report_cts -out_file $::env(BLOCK_DIR)/reports/5_cts_tree.txt
unset_dont_touch [get_cells $sram_buffers]

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_macros 5_cts_before_repair

# Repair setup, then hold at both corners. The SRAM inputs need hold buffers at every corner,
# since their only view is typical and carries its hold time into the fast corner. Hold repair
# pads only the ends that miss the margin: padding every end up to it took 33,528 buffers on the
# first routed cluster, 14,257 of them in front of scan inputs that already met hold. The option
# is the tool's own, so it comes from the tool layer as HOLD_TOOL_ARGS.
set hold_args [expr {[info exists ::env(HOLD_TOOL_ARGS)] ? $::env(HOLD_TOOL_ARGS) : ""}]
repair_timing -setup
repair_timing -hold -hold_margin 5 {*}$hold_args
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_stage 5_cts
report_macros 5_cts
write_db $::env(OUTPUT).odb
