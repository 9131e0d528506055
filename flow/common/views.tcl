# Views of a routed level for the level above: a timing model of one corner, and the abstract

source flow/common/open.tcl
set views $::env(BLOCK_DIR)/views
set corner $::env(CORNER)

# Wires extracted from the routed layout
read_spef [file rootname $::env(INPUT)].spef

# Clocks through the built tree, and the port budgets from its mean arrival, so that the model
# carries the tile's own insertion delay
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_latency -digits 3

# Timing model of this corner alone
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# Abstract, once, ahead of the slow model that the rule waits for
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
