read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CHANGED NETS
set changed_nets {}
set file [open $::env(PICTURE_NETS)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    lappend changed_nets $name
  }
}
close $file

# Window around every changed net's wiring, with a margin
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {20 * $units}]
set window [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
puts "picture: [llength $changed_nets] nets, window $window um"

proc draw_picture { } {
  global changed_nets window
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $changed_nets {
    select -type Net -name $name -highlight 0
  }
  gui::clear_selections
  lassign $window x0 y0 x1 y1
  set pixels $::env(PICTURE_PIXELS)
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / double($pixels)}] $::env(PICTURE_PNG)
}

gui::show draw_picture false
