# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins; leave out the rails, which would hide the cells
save_image -width 400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
