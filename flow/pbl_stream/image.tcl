read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Metal1 rails and the supply straps cover the die, so they are hidden to show the cells and signal wires.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Layers/Metal1 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
