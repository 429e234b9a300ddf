# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and the TopMetal1 straps, without rails, TopMetal2 straps and signal wiring
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/StdCells/Sequential true} \
  $::env(IMAGE_FILE)
