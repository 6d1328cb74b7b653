read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw_picture { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  set block [ord::get_db_block]
  set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set pixels 1200
  if {[info exists ::env(PICTURE_PIXELS)]} {
    set pixels $::env(PICTURE_PIXELS)
  }
  save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
}

gui::show draw_picture false
