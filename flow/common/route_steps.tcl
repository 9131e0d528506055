# Steps shared by the stages that route in detail: the tile's and the cluster's route, and the
# cluster's hold ECO

# Plain fillers: no metal but the rails, so they cannot break spacing to wires already routed
set ::fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Route in detail from M2 to top_layer, and return the number of violations that the router
# left in its report; a clean route leaves the report empty
proc route_in_detail {report top_layer} {
    file delete $report
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
    set violations [count_router_violations $report]
    puts "route: $violations violations left"
    return $violations
}

# Count the violations in the router's report
proc count_router_violations {report} {
    if {![file exists $report]} {
        error "route: the router wrote no report of violations"
    }
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $violations
}

# Stop on violations that the pending list does not hold back. A row whose key is
# DESIGN:routing or DESIGN:routing:ITEM, where DESIGN may hold a *, holds them back.
proc stop_on_router_violations {design violations report pending} {
    if {$violations == 0} {
        return
    }
    set rows {}
    if {[file exists $pending]} {
        set channel [open $pending]
        foreach line [split [read $channel] "\n"] {
            if {![regexp {^([^\s#]\S*)} $line -> key]} {
                continue
            }
            set parts [split $key :]
            if {[llength $parts] >= 2 && [string match [lindex $parts 0] $design]
                && [lindex $parts 1] eq "routing"} {
                lappend rows $key
            }
        }
        close $channel
    }
    if {[llength $rows] == 0} {
        error "route: $violations violations left and no $design:routing row in $pending, see $report"
    }
    puts "route: $violations violations left, held back by [join $rows {, }] in $pending"
}

# Fill the rows, write the layout ahead of extraction, which drops the router's patches from
# the database, then extract it and time it at both corners on its own wires. The DEF and the
# netlist follow the database, so that make finds them newer.
proc write_routed_layout {} {
    filler_placement $::fillers
    global_connect
    check_placement
    write_db $::env(OUTPUT).odb
    write_def $::env(OUTPUT).def
    write_verilog -remove_cells $::fillers $::env(OUTPUT).v
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUTPUT).spef
    read_spef $::env(OUTPUT).spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
