foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible $::env(PICTURE_GRID)
  gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_GRID)
  gui::set_display_controls "Nets/Signal" visible $::env(PICTURE_NETS)
  gui::set_display_controls "Nets/Clock" visible $::env(PICTURE_NETS)
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}

gui::show draw_picture false
