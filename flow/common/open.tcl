# Open a level for a stage

# Design and technology
if {[file extension $::env(INPUT)] eq ".odb"} {
    read_db $::env(INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

# Timing corners, both for the stages and one for a view
if {[info exists ::env(LIBS_CORNER)]} {
    foreach library $::env(LIBS_CORNER) {
        read_liberty $library
    }
} else {
    define_corners slow fast
    foreach library $::env(LIBS_SLOW) {
        read_liberty -corner slow $library
    }
    foreach library $::env(LIBS_FAST) {
        read_liberty -corner fast $library
    }
}

if {[file extension $::env(INPUT)] ne ".odb"} {
    read_verilog $::env(INPUT)
    link_design $::env(DESIGN_NAME)
}

# Constraints, wire values and barred cells
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
