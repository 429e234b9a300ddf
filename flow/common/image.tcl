# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and the TopMetal1 straps, without rails and TopMetal2 straps. A placed level
# is drawn without signal wiring, a routed one with its wiring and without fill cells.
set options {}
if {$::env(IMAGE_STAGE) eq "placed"} {
  lappend options -display_option {Nets/Signal false}
} else {
  lappend options -display_option [list {Instances/Physical/Fill cell} false]
}
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Instances/StdCells/Sequential true} \
  {*}$options \
  $::env(IMAGE_FILE)
