# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros, pins and the upper supply straps, without rails and signal wiring
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/StdCells/Sequential true} \
  $::env(IMAGE_FILE)
