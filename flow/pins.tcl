set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc macro_box { block pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 811 "No placed macro matches $pattern."
}

proc bus_bits { name width } {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_pin_row { names layer x y dx dy } {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# CENTRAL CHANNEL FRONTAGE
set south_box [macro_box $block {u_ring_ram[./]*}]
set north_box [macro_box $block {u_coef_ram[./]*}]
set frontage_y0 [expr {[$south_box yMax] / double($dbu)}]
set frontage_y1 [expr {[$north_box yMin] / double($dbu)}]
set middle_y [expr {($frontage_y0 + $frontage_y1) / 2}]

# The north half of the east frontage holds the response link, the rev B
# drive slots and a gap of one slot. Pins are four met3 tracks apart, or
# three where that does not fit.
set met3_pitch [expr {[[[ord::get_db_tech] findLayer met3] getPitch] / double($dbu)}]
set north_slots 70
set tracks [expr {min(4, int(($frontage_y1 - $middle_y) / ($north_slots * $met3_pitch)))}]
if { $tracks < 3 } {
  utl::error FLW 815 "The east frontage is too short for the response link and the rev B slots."
}
set pitch [expr {$tracks * $met3_pitch}]

# INPUT LINK, WEST EDGE
set input_link [concat in_valid in_ready [bus_bits in_data 32]]
set y [expr {$middle_y - ([llength $input_link] - 1) * $pitch / 2}]
place_pin_row $input_link met3 0 $y 0 $pitch

# DRIVE PORT AND RESPONSE LINK, EAST EDGE
# The drive registers sit at the middle of the frontage. Rev A drive pins run
# south from it, and as many slots north of it stay empty for the rev B drive
# pins, so both revisions get mirrored wire lengths.
set drive_port [concat drv_strobe [bus_bits drv_data 32]]
set response_link [concat rsp_valid rsp_ready [bus_bits rsp_data 32]]
set drive_count [llength $drive_port]
place_pin_row $drive_port met3 $die_x1 [expr {$middle_y - $pitch}] 0 [expr {-$pitch}]

set rev_b_y0 [expr {$middle_y + $pitch}]
set rev_b_y1 [expr {$middle_y + $drive_count * $pitch}]
set response_y0 [expr {$rev_b_y1 + 2 * $pitch}]
set response_y1 [expr {$response_y0 + ([llength $response_link] - 1) * $pitch}]
if { $response_y1 > $frontage_y1 || $middle_y - $drive_count * $pitch < $frontage_y0 } {
  utl::error FLW 812 "The east edge pins run past the central channel frontage."
}
place_pin_row $response_link met3 $die_x1 $response_y0 0 $pitch
utl::info FLW 813 "Rev B drive slots kept free on the east edge, y $rev_b_y0 to $rev_b_y1 um."

# CLOCK, RESET AND TEST, SOUTH EDGE
# These enter at the mouth of the clock and test channel, with clk on its
# centre line, so the trunk runs straight up the channel.
set channel_x0 [expr {[[macro_box $block {u_spectrum_ram1[./]*}] xMax] / double($dbu)}]
set channel_x1 [expr {[[macro_box $block {u_reference_ram[./]*}] xMin] / double($dbu)}]
set south_pins [concat [bus_bits scan_in 8] test_mode scan_en clk scan_clk rst_n [bus_bits scan_out 8]]
set south_pitch 2.76
set clock_index [lsearch $south_pins clk]
set x [expr {($channel_x0 + $channel_x1) / 2 - $clock_index * $south_pitch}]
if { $x < $channel_x0 || $x + ([llength $south_pins] - 1) * $south_pitch > $channel_x1 } {
  utl::error FLW 814 "The south pins do not fit the mouth of the clock and test channel."
}
place_pin_row $south_pins met4 $x 0 $south_pitch 0
