# All pins are fixed in the floorplan, so the flow skips its own first
# placement. The scan chains are stitched by location, so place once here.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set stitch_script [file join [file dirname [info script]] scan_stitch.tcl]
if { [file exists $stitch_script] } {
  source $stitch_script
} else {
  utl::warn FLW 831 "No scan stitching script, chains are left open."
}
