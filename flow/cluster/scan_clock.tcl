# Repeaters on the scan clock's way from its port to the two clock muxes
#
# scan_clk enters on the south edge and reaches the two clock muxes inside the die. The
# functional constraints hold it low, and the net reaches the clock tree stage unbuffered, so
# that stage times shift mode over one bare wire of some 76 fF: in its estimate the core mux
# switched 276 ps and the ring mux 400 ps after the port at FF, with a 420 ps slew at SS. The
# ring tree's delay cells and the shift-mode hold repair were sized to those arrivals, and the
# slew repair of a later stage then buffered the wire (two BUFx3 in the routed layout of
# 5b3bb4d) and changed them (record Closure, Hold buffers by class).
#
# With scan_clock_repeaters at 1, a clock buffer stands at the port and every 100 um along a
# trunk north to the nearer mux's row, and from there along an L-shaped way to a point beside
# each mux. This runs after the tree is built, so that the muxes are where the tree builder left
# them.
#
# At 0 the net is left as it is, and the layout is that of 5b3bb4d. It stays at 0 until a whole
# sign-off has judged the layout that 1 gives (record Closure, Scan clock to the muxes).

set scan_clock_repeaters 0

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
        set net [odb::dbNet_create $block ${name}_$index]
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
