# Hoorn-DMP routed layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the routed layers with the cells and SRAMs below them, without tracks and supply straps
gui::show {
  gui::set_display_controls {Tracks/*} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Layers/M8} visible false
  gui::set_display_controls {Layers/M9} visible false
  gui::set_display_controls {Layers/V8} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
