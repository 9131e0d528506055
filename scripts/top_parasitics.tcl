# Netlist and estimated wires of an unrouted top

read_db $::env(INPUT)
foreach library $::env(LIBS) {
    read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Write the netlist of the database, and the wires estimated from where its cells stand
write_verilog $::env(OUTPUT).v
estimate_parasitics -placement -spef_file $::env(OUTPUT).spef
foreach file [list $::env(OUTPUT).v $::env(OUTPUT).spef] {
    if {![file exists $file]} {
        error "top_parasitics: $file was not written"
    }
}
puts "top_parasitics: [llength [get_nets *]] nets estimated into $::env(OUTPUT).spef"
