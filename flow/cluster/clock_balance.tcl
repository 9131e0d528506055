# Core tree balanced at its ends

# The tree builder balances the clock gates' branches against the free ones coarsely. In trial
# layouts the schedule table's rows and a bank strip reached their flops 90 to 100 ps after the
# median of the top's registers, and the tiles' registers came 40 to 90 ps before it, which set
# the cluster's skew. The clock tree stage sources this before it sets the SRAM clocks. Three
# steps follow, each against the median of the top's registers:
# - branches late by more than balance_window are fed from one level higher up the tree, past a
#   buffer of the tree, a move being taken back where it leaves the branch no earlier or early,
#   and a whole round where its moves, loading the upper nets, made the latest register later;
# - branches early by more than balance_window get a chain of delay cells in front of their head;
# - each tile's clock pin gets a chain that brings its registers' mean to the median, with one
#   buffer of a size chosen from balance_trim_cells between the chain and the pin where that
#   comes nearer.

set balance_window 15
set balance_trim_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_rounds 4

proc balance_is_tree_buffer {inst} {
    expr {[string match clkbuf_* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]}
}

proc balance_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Cell that drives a net, or NULL
proc balance_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

# The branch of a register: the cell that drives its clock pin, or the clock gate above a gated
# leaf buffer. It can move up where a buffer of the tree drives it.
proc balance_branch {clock_iterm} {
    set cell [balance_driver [$clock_iterm getNet]]
    if {$cell eq "NULL"} {
        return ""
    }
    if {[balance_is_tree_buffer $cell]} {
        set parent [balance_driver [[balance_input $cell] getNet]]
        if {$parent ne "NULL" && [string match ICG* [[$parent getMaster] getName]]} {
            set cell $parent
        }
    }
    set parent [balance_driver [[balance_input $cell] getNet]]
    if {$parent eq "NULL" || ![balance_is_tree_buffer $parent]} {
        return ""
    }
    return $cell
}

proc balance_median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Late arrival at the top's own registers of the core clock, and the mean of each branch
proc balance_arrivals {} {
    estimate_parasitics -placement
    set ::balance_all {}
    set ::balance_means {}
    set sums {}
    foreach pin $::balance_pins {
        set arrival [get_property $pin arrival_max_rise]
        lappend ::balance_all $arrival
        set branch [dict get $::balance_branch_of [get_full_name $pin]]
        if {$branch ne ""} {
            dict lappend sums $branch $arrival
        }
    }
    dict for {branch values} $sums {
        dict set ::balance_means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}

set balance_block [ord::get_db_block]
set_propagated_clock [all_clocks]
set balance_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {epc_tile fakeram_256x128}} {
        lappend balance_pins $pin
    }
}

# Find each register's branch again every round, since a move can change it
proc balance_find_branches {} {
    set ::balance_branch_of {}
    foreach pin $::balance_pins {
        set name [get_full_name $pin]
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set iterm [[$::balance_block findInst $inst_name] findITerm $pin_name]
        set cell [balance_branch $iterm]
        dict set ::balance_branch_of $name [expr {$cell eq "NULL" || $cell eq "" ? "" : [$cell getName]}]
    }
}

balance_find_branches
balance_arrivals
set balance_median_before [balance_median $balance_all]
set balance_max_before [tcl::mathfunc::max {*}$balance_all]
set balance_moves 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set median [balance_median $balance_all]
    set moved {}
    dict for {name mean} $balance_means {
        if {$mean <= $median + $balance_window} continue
        set cell [$balance_block findInst $name]
        set input [balance_input $cell]
        set net [$input getNet]
        set parent [balance_driver $net]
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
        lappend moved $name $net $mean
    }
    if {[llength $moved] == 0} break
    set latest [tcl::mathfunc::max {*}$balance_all]
    balance_arrivals
    set undone 0
    set kept {}
    foreach {name net mean} $moved {
        set after [dict get $balance_means $name]
        if {$after < $mean && $after >= $median - $balance_window} {
            lappend kept $name $net
            continue
        }
        set input [balance_input [$balance_block findInst $name]]
        $input disconnect
        $input connect $net
        incr undone
    }
    balance_find_branches
    balance_arrivals
    # A round whose moves loaded the upper nets so that the latest register came later is taken
    # back as a whole, and the balancing ends
    if {[tcl::mathfunc::max {*}$balance_all] > $latest + 1.0} {
        puts [format "clock_balance: round %d taken back, its %d moves made the latest register %.1f ps against %.1f ps" \
            $round [expr {[llength $kept] / 2}] [tcl::mathfunc::max {*}$balance_all] $latest]
        foreach {name net} $kept {
            set input [balance_input [$balance_block findInst $name]]
            $input disconnect
            $input connect $net
        }
        balance_find_branches
        balance_arrivals
        break
    }
    incr balance_moves [expr {[llength $kept] / 2}]
    puts [format "clock_balance: round %d, %d branches moved up, %d taken back, latest register %.1f ps, median %.1f ps" \
        $round [expr {[llength $kept] / 2}] $undone [tcl::mathfunc::max {*}$balance_all] \
        [balance_median $balance_all]]
}

# Remove the tree buffers that the moves left without a load
set balance_removed 0
foreach inst [$balance_block getInsts] {
    if {![balance_is_tree_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr balance_removed
}
balance_arrivals
puts [format "clock_balance: %d branches moved up, %d buffers left unloaded removed; top registers' latest arrival %.1f -> %.1f ps, median %.1f -> %.1f ps" \
    $balance_moves $balance_removed $balance_max_before [tcl::mathfunc::max {*}$balance_all] \
    $balance_median_before [balance_median $balance_all]]

# Chain of delay cells in front of a clock pin, named after prefix, taken out again first
proc balance_chain {pin prefix count {cell_master BUFx4_ASAP7_75t_L}} {
    set block $::balance_block
    foreach inst [$block getInsts] {
        if {[string match "${prefix}_*" [$inst getName]]} {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    # Put the chain beside the cell that it delays, or beside the tree's cell for a macro's pin
    set owner [$pin getInst]
    if {[[$owner getMaster] getType] eq "CORE"} {
        set location [$owner getLocation]
    } else {
        set location [[balance_driver [$pin getNet]] getLocation]
    }
    set master [[ord::get_db] findMaster $cell_master]
    for {set index 0} {$index < $count} {incr index} {
        set net [$pin getNet]
        set cell [odb::dbInst_create $block $master "${prefix}_$index"]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${prefix}_net_$index"]
        $next setSigType CLOCK
        $pin disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $next
        $pin connect $next
    }
}

proc balance_tile_chain {tile count} {
    balance_chain [[$::balance_block findInst $tile] findITerm clk] "tile_clock_delay_$tile" $count
}

# Delay the branches whose registers arrive more than balance_window before the median, by
# chains of delay cells in front of their heads. One cell's delay is measured on the earliest.
balance_find_branches
balance_arrivals
set median [balance_median $balance_all]
set balance_early {}
dict for {name mean} $balance_means {
    if {$mean < $median - $balance_window} {
        lappend balance_early [list $name $mean]
    }
}
set balance_early [lsort -real -index 1 $balance_early]
set balance_delayed 0
if {[llength $balance_early]} {
    lassign [lindex $balance_early 0] name mean
    balance_chain [balance_input [$balance_block findInst $name]] clock_delay_0 1
    balance_arrivals
    set step [expr {[dict get $balance_means $name] - $mean}]
    balance_chain [balance_input [$balance_block findInst $name]] clock_delay_0 0
    set index 0
    set chains {}
    foreach entry $balance_early {
        lassign $entry name mean
        set count [expr {$step > 0 ? round(($median - $mean) / $step) : 0}]
        if {$count == 0} continue
        balance_chain [balance_input [$balance_block findInst $name]] clock_delay_$index $count
        lappend chains $name $index $count
        incr index
    }
    balance_arrivals
    foreach {name index count} $chains {
        if {[dict get $balance_means $name] > $median + $balance_window} {
            balance_chain [balance_input [$balance_block findInst $name]] clock_delay_$index [expr {$count - 1}]
            incr count -1
        }
        incr balance_delayed $count
    }
    balance_arrivals
    puts [format "clock_balance: %d early branches delayed by %d cells of %.1f ps; top registers %.1f to %.1f ps, median %.1f ps" \
        [llength $balance_early] $balance_delayed $step [tcl::mathfunc::min {*}$balance_all] \
        [tcl::mathfunc::max {*}$balance_all] [balance_median $balance_all]]
}

# Delay each tile's clock pin so that its registers' mean arrival meets the median of the top's.
# The tile's view gives its own insertion delay as its clock tree paths; the mean of the shortest
# and longest at the sharpest slew stands for its registers' mean.
set balance_tile_library ""
foreach library $::env(LIBS_SLOW) {
    if {[string match *epc_tile*.lib $library]} {
        set balance_tile_library $library
    }
}
if {$balance_tile_library eq ""} {
    error "clock_balance: no timing view of the tile among the slow libraries"
}
set channel [open $balance_tile_library]
set text [read $channel]
close $channel
set balance_tile_paths {}
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),}]
    if {![regexp $pattern $text -> value]} {
        error "clock_balance: $balance_tile_library has no ${kind}_clock_tree_path"
    }
    lappend balance_tile_paths $value
}
set balance_tile_latency [expr {([lindex $balance_tile_paths 0] + [lindex $balance_tile_paths 1]) / 2.0}]

proc balance_tile_arrival {tile} {
    estimate_parasitics -placement
    expr {[get_property [get_pins "$tile/clk"] arrival_max_rise] + $::balance_tile_latency}
}

set balance_tiles {}
foreach inst [$balance_block getInsts] {
    if {[[$inst getMaster] getName] eq "epc_tile"} {
        lappend balance_tiles [$inst getName]
    }
}
set median [balance_median $balance_all]
foreach tile [lsort $balance_tiles] {
    set before [balance_tile_arrival $tile]
    if {$median - $before < 5} {
        puts [format "clock_balance: %s registers at %.1f ps, median %.1f ps, no delay" $tile $before $median]
        continue
    }
    balance_tile_chain $tile 1
    set step [expr {[balance_tile_arrival $tile] - $before}]
    set count [expr {$step > 0 ? int(floor(($median - $before) / $step)) : 0}]
    balance_tile_chain $tile $count
    # Then the one buffer in front of the pin, or none, that brings the tile nearest the median: a
    # chain of whole steps of some 26 ps left the tiles up to 23 ps apart, and the flat skew counts
    # the tile that lies furthest out
    set pin [[$::balance_block findInst $tile] findITerm clk]
    set best_trim none
    set best_gap [expr {abs($median - [balance_tile_arrival $tile])}]
    foreach master $::balance_trim_cells {
        balance_chain $pin "tile_clock_trim_$tile" 1 $master
        set gap [expr {abs($median - [balance_tile_arrival $tile])}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best_trim $master
        }
    }
    if {$best_trim eq "none"} {
        balance_chain $pin "tile_clock_trim_$tile" 0
    } else {
        balance_chain $pin "tile_clock_trim_$tile" 1 $best_trim
    }
    puts [format "clock_balance: %s registers at %.1f ps, median %.1f ps, %d delay cells of %.1f ps and trim %s, now %.1f ps" \
        $tile $before $median $count $step $best_trim [balance_tile_arrival $tile]]
}
