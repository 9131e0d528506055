# Tile clock tree

source flow/common/open.tcl
source flow/common/report.tcl

# Estimate clock wires on M5 (19 ohm/um), where the trunks run, in place of the platform's 51 ohm/um
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Build the tree from clk, down through the lane clock gates to the registers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
report_cts -out_file $::env(BLOCK_DIR)/reports/5_cts_tree.txt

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

# Repair setup and hold with the slow and fast corners loaded. The hold margin covers the few
# picoseconds that flat timing of the cluster reads worse than the tile alone.
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_stage 5_cts
write_db $::env(OUTPUT).odb
