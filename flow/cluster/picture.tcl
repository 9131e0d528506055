# Layout picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply grid out, so that the cells and macros show
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE)
puts "picture: written $::env(PICTURE)"
