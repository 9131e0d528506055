# Clock buffers on the scan clock's way from its port to the two clock muxes
#
# The functional constraints hold scan_clk low, so its port net reaches the tree stage
# unbuffered (76 fF), and that stage's shift-mode timing sees the muxes 276 and 400 ps after the
# port at FF (record Closure, Scan clock to the muxes). At 1, a BUFx12 goes at the port, every
# 100 um on a trunk north to the nearer mux's row, and on an L-shaped way to each mux. At 0 the
# net stays as it is, as in release 1.0.

set scan_clock_repeaters 1

proc scan_clock_way {block start_net from to name} {
    set units [$block getDbUnitsPerMicron]
    set step [expr {100 * $units}]
    lassign $from sx sy
    lassign $to tx ty
    set places {}
    set dy [expr {$ty < $sy ? -1 : 1}]
    for {set y [expr {$sy + $dy * $step}]} {$dy * ($ty - $y) > 0} {incr y [expr {$dy * $step}]} {
        lappend places [list $sx $y]
    }
    set dx [expr {$tx < $sx ? -1 : 1}]
    for {set x [expr {$sx + $dx * $step}]} {$dx * ($tx - $x) > 0} {incr x [expr {$dx * $step}]} {
        lappend places [list $x $ty]
    }
    lappend places [list $tx $ty]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set net $start_net
    set index 0
    foreach place $places {
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr index
    }
    return [list $net $index]
}

if {$scan_clock_repeaters} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set port_net [$block findNet scan_clk]
    set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
    set port_place [list [$port_box xMin] [expr {[$port_box yMin] + 3 * $units}]]

    # The port's own buffer, which both ways share
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set port_buffer [odb::dbInst_create $block $master scan_clock_port_buffer]
    $port_buffer setLocation {*}$port_place
    $port_buffer setPlacementStatus PLACED
    set mux_pins {}
    foreach mux {u_core_clock_mux.u_mux u_ring_clock_mux.u_mux} {
        set pin [[$block findInst $mux] findITerm B1]
        if {[$pin getNet] ne $port_net} {
            error "scan_clock: $mux/B1 is not on the scan_clk port net"
        }
        lappend mux_pins $mux $pin
    }
    [$port_buffer findITerm A] connect $port_net
    set port_out [odb::dbNet_create $block scan_clock_port]
    $port_out setSigType CLOCK
    [$port_buffer findITerm Y] connect $port_out

    # A shared trunk north to the nearer mux's row, then a way to each mux
    set targets {}
    foreach {mux pin} $mux_pins {
        set box [[$pin getInst] getBBox]
        lappend targets [list [expr {[$box xMin] - 3 * $units}] [$box yMin]]
    }
    set fork [list [lindex $port_place 0] [tcl::mathfunc::min {*}[lmap t $targets {lindex $t 1}]]]
    lassign [scan_clock_way $block $port_out $port_place $fork scan_clock_trunk] trunk total
    incr total
    foreach {mux pin} $mux_pins target $targets name {scan_clock_core scan_clock_ring} {
        $pin disconnect
        lassign [scan_clock_way $block $trunk $fork $target $name] net count
        $pin connect $net
        incr total $count
    }
    puts "scan_clock: $total clock buffers from the scan_clk port to the two clock muxes"
} else {
    puts "scan_clock: the scan_clk port net is left unbuffered"
}
