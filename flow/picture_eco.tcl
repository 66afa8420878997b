# Hoorn-DMP functional ECO picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the placed cells without wires, and highlight the cells that the ECO added
gui::show {
  gui::set_display_controls {Tracks/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Inst -name {*eco_*} -highlight 1
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
