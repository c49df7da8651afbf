# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, with the grid's upper layers
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show draw_picture false
puts "picture: wrote $::env(PICTURE_FILE)"
