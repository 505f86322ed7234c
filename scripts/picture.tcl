# ============================================================================
# picture.tcl : layout picture of a DEF
# ============================================================================
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Supply straps hide the cells and macros at placement
  if {$::env(PICTURE_WIRES) == 0} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_picture false
