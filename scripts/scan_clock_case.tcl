# Scan clock buffers on a placed cluster, as the tree stage adds them

read_db $::env(INPUT)
set block [ord::get_db_block]

# Move the core clock mux's scan input to a net of its own in the bad case
if {$::env(CASE) eq "mux_off_port"} {
    set pin [[$block findInst u_core_clock_mux.u_mux] findITerm B1]
    $pin disconnect
    set net [odb::dbNet_create $block scan_clock_case]
    $pin connect $net
    puts "case: u_core_clock_mux.u_mux/B1 moved off the scan_clk port net"
}

source flow/cluster/scan_clock.tcl
puts "case: $::env(CASE) done"
