foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and signal wires, without fill and the supply grid, at a scale that keeps the picture small
save_image -resolution $::env(SCALE) \
  -display_option [list {Instances/Physical/Fill cell} false] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
