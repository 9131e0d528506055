# Tile layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT)

# Show the cells and the pins at the edges, without the grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUTPUT)
puts "picture: written $::env(OUTPUT)"
