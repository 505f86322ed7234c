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
  # Cells of a change stand out over the placement
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  # Nets of a change in a second colour
  if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    foreach name $::env(PICTURE_NETS) {
      select -type Net -name $name -highlight 4
    }
  }
  # A change is shown on its own area (um) where one is given
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  }
}

gui::show draw_picture false
