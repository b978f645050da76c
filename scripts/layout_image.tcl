# Reads the layout as DEF, since the layout database of the flow is not readable here.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply nets are hidden, so that the cells show.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
