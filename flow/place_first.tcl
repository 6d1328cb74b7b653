set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOT
# The clock mux is held at the centre of the central channel, straight above
# the clock and test channel, while the cells are placed, so that the placer
# does not pull it to the south pins. The tree script then moves it to the
# middle of the clock sinks.
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    u_clock_mux?u_mux { set root $inst }
    u_spectrum_ram1?u_macro { set west $inst }
    u_reference_ram?u_macro { set east $inst }
    u_inverse_ram0?u_macro { set north $inst }
  }
}
set target_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
set target_y [expr {([[$west getBBox] yMax] + [[$north getBBox] yMin]) / 2}]

set best {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $target_x && [$box xMax] >= $target_x } {
    set distance [expr {abs([$box yMin] - $target_y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row]
    }
  }
}
set row [lindex $best 1]
set site_width [[$row getSite] getWidth]
set x [expr {[[$row getBBox] xMin] + (($target_x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
set width [[$root getMaster] getWidth]
set y [[$row getBBox] yMin]
set taken {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [[$inst getBBox] yMin] == $y } {
    lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach span [lsort -integer -index 0 $taken] {
  lassign $span x0 x1
  if { $x1 > $x && $x0 < $x + $width } {
    set x $x1
  }
}
$root setOrient [$row getOrient]
$root setLocation $x $y
$root setPlacementStatus FIRM
utl::info FLW 832 [format "Clock root %s fixed at (%.2f, %.2f) um." [$root getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# FIRST PLACEMENT
# All pins are fixed in the floorplan, so the flow skips its own first
# placement. The scan chains are stitched by location, so place once here.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set stitch_script [file join [file dirname [info script]] scan_stitch.tcl]
if { [file exists $stitch_script] } {
  source $stitch_script
} else {
  utl::warn FLW 831 "No scan stitching script, chains are left open."
}
