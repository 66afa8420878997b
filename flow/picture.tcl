# Hoorn-DMP layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cell outlines in the colour of their unit, without wires, straps and tracks
gui::show {
  gui::set_display_controls {Tracks/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  set group 0
  foreach unit $::env(PICTURE_UNITS) {
    select -type Inst -name $unit.* -highlight $group
    incr group
  }
  gui::clear_selections
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
