set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Global-route tiles are 15 met2 pitches (6.9 um). A macro edge that covers
# a few microns of a channel tile has overflowed in global routing, so every
# data-side edge is kept within 0.8 um of a tile boundary.
set met2_pitch [expr {[[[ord::get_db_tech] findLayer met2] getPitch] / double($dbu)}]
set tile [expr {15 * $met2_pitch}]

set halo 10.0
set channel_min 28.0

# MACRO ROWS
# Each entry: instance, side of its port-0 data pins, and the gap west of it.
# "flush" sits on the core edge, "channel W" is a data channel of exactly W um,
# "back W" is a back-to-back gap of at least W um, widened until the next
# data edge falls on a tile boundary.
# The clock and test channel is 66 um rounded up to ten tiles plus the slack,
# because 66 um leaves one of its edges 3.9 um into a tile.
# The gap behind transform_ram keeps one strip of rows between the halos, wide
# enough for taps, because its port-1 read data needs buffers near the pins.
# The pair channels are one tile wider than 56 um, except the clock and test
# channel. At 56 um the north mouths overflowed the global route by about 40
# tracks each, with 140 wires and a grid strap pair, which takes 12 to 16
# vertical tracks, and the ring and spectrum mouth needed 114% of what
# detailed routing can fill.
set north_row {
  u_coef_ram      east flush   0
  u_transform_ram west channel [expr {56.0 + $tile}]
  u_inverse_ram0  east back    [expr {2 * $halo + 14.0}]
  u_inverse_ram1  west channel [expr {56.0 + $tile}]
  u_factor_ram    east back    $halo
}
set south_row {
  u_ring_ram      east flush   0
  u_spectrum_ram0 west channel [expr {56.0 + $tile}]
  u_spectrum_ram1 east back    $halo
  u_reference_ram west channel 69.8
  u_output_ram    east back    [expr {2 * $halo}]
}

# Port-0 control pins face the central channel in both rows: R90 and R270
# turn them south and north, and the mirrored forms swap the data side.
set orientation {
  north,east R90
  north,west MXR90
  south,east MYR90
  south,west R270
}

proc find_macro { block pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 801 "No macro instance matches $pattern."
}

# MACRO PLACEMENT
set placed {}
foreach {row_name row} [list north [subst $north_row] south [subst $south_row]] {
  set previous_right $core_x0
  set phase {}
  foreach {name data_side gap_kind gap} $row {
    set inst [find_macro $block "${name}\[./\]*"]
    set master [$inst getMaster]
    set width [expr {[$master getHeight] / double($dbu)}]
    set height [expr {[$master getWidth] / double($dbu)}]

    switch $gap_kind {
      flush { set left $core_x0 }
      channel { set left [expr {$previous_right + $gap}] }
      back {
        set right [expr {$previous_right + $gap + $width}]
        if { $data_side eq "east" } {
          set right [expr {$phase + ceil(($right - $phase - 1e-6) / $tile) * $tile}]
        }
        set left [expr {$right - $width}]
      }
    }
    set right [expr {$left + $width}]
    if { $phase eq "" && $data_side eq "east" } {
      set phase [expr {fmod($right, $tile)}]
    }

    if { $row_name eq "south" } {
      set bottom $core_y0
    } else {
      set bottom [expr {$core_y1 - $height}]
    }
    set orient [dict get $orientation $row_name,$data_side]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $row_name $data_side]
    set previous_right $right
  }

  set east_channel [expr {$core_x1 - $previous_right}]
  if { $east_channel < $channel_min } {
    utl::error FLW 802 "The $row_name row leaves $east_channel um at the east edge, under $channel_min um."
  }
}

# DATA PIN SIDES
# Read the placed dout0 pins back, so that a wrong orientation stops the flow.
foreach entry $placed {
  lassign $entry inst row_name data_side
  set box [$inst getBBox]
  set pin_box [[$inst findITerm {dout0[0]}] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if { ($pin_x > $middle_x) != ($data_side eq "east") } {
    utl::error FLW 803 "[$inst getName] has its data pins away from the $data_side side."
  }
}

# HALOS
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# CHANNEL BLOCKAGES
# Data channels stay free of logic, so global routing keeps their tracks.
# Buffers added later may still use the rows in them.
foreach row_name {north south} {
  set boxes {}
  foreach entry $placed {
    lassign $entry inst entry_row
    if { $entry_row eq $row_name } {
      lappend boxes [$inst getBBox]
    }
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  lappend boxes {}
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    set west [lindex $boxes $i]
    set east [lindex $boxes [expr {$i + 1}]]
    set x0 [expr {[$west xMax] / double($dbu)}]
    if { $east eq "" } {
      set x1 $core_x1
    } else {
      set x1 [expr {[$east xMin] / double($dbu)}]
    }
    if { $x1 - $x0 < $channel_min } {
      continue
    }
    set y0 [expr {[$west yMin] / double($dbu)}]
    set y1 [expr {[$west yMax] / double($dbu)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}
