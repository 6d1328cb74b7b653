set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SIZES
set rail_width 0.48
set met4_width 1.6
set met4_spacing 1.6
set met4_pitch 75.42
set met5_width 5.0
set met5_spacing 1.66      ;# gap between the SRAM ring segments
set channel_pitch 96.0

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# MET4 KEEP-OUTS
# Gaps between macros that hold no rows need every met4 track for the
# tie-off and port-1 wires, so temporary met4 blockages keep the straps out.
# The blockages go again once the grid is built.
set met4 [[ord::get_db_tech] findLayer met4]
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
}
dict for {row_y boxes} $rows {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set has_rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] &&
           [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax] } {
        set has_rows 1
        break
      }
    }
    if { !$has_rows } {
      odb::dbObstruction_create $block $met4 [$west xMax] [$west yMin] [$east xMin] [$west yMax]
    }
  }
}

# MET4 PITCH AND OFFSET
# Row strips between the macros are fed only by straps that cross them, so
# the offset is chosen to put a whole strap pair into every strip, with the
# largest margin to the strip ends. Where no offset serves the nominal pitch,
# the nearest pitch in steps of 0.23 um that leaves 1 um of margin is taken.
set strips {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < [$core dx] } {
    lappend strips [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set strips [lsort -unique $strips]
set pair_width [expr {2 * $met4_width + $met4_spacing}]

proc strap_margin { strips core_x0 pitch start pair_width } {
  set worst_margin $pitch
  foreach strip $strips {
    lassign $strip x0 x1
    set first [expr {$core_x0 + $start + ceil(($x0 - $core_x0 - $start) / $pitch) * $pitch}]
    set margin [expr {min($first - $x0, $x1 - $first - $pair_width)}]
    set worst_margin [expr {min($worst_margin, $margin)}]
  }
  return $worst_margin
}

set nominal_pitch $met4_pitch
set best_margin -1
foreach step {0 1 -1 2 -2 3 -3 4 -4} {
  set pitch [expr {$nominal_pitch + 0.23 * $step}]
  for {set start 0.0} {$start < $pitch} {set start [expr {$start + 0.23}]} {
    set margin [strap_margin $strips $core_x0 $pitch $start $pair_width]
    if { $margin > $best_margin } {
      set best_margin $margin
      set met4_pitch $pitch
      set met4_offset [expr {round(100 * fmod($start + $met4_width / 2, $pitch)) / 100.0}]
    }
  }
  if { $best_margin >= 1.0 } {
    break
  }
}
if { $best_margin < 1.0 } {
  utl::error FLW 841 "No met4 pitch near $nominal_pitch um puts a strap pair into every row strip between the macros."
}
utl::info FLW 842 [format "Met4 strap pitch %.2f um, offset %.2f um, %d row strips, least margin %.2f um." \
  $met4_pitch $met4_offset [llength $strips] $best_margin]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_offset -starts_with POWER

# Met5 carries only these straps, so the top level keeps its tracks over the
# macros. Each SRAM row gets a strap pair along the ring segments at both
# short edges of the rotated macros, VSS outside and VDD inside the ring.
set sram_box [[lindex $macros 0] getBBox]
set sram_height [expr {([$sram_box yMax] - [$sram_box yMin]) / double($dbu)}]
foreach row_bottom [list $core_y0 [expr {$core_y1 - $sram_height}]] {
  set lower_vss [expr {$row_bottom + 3.10 - $met5_width / 2}]
  set upper_vdd [expr {$row_bottom + $sram_height - 4.76 - $met5_width / 2}]
  add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_spacing \
    -pitch $sram_height -offset [expr {$lower_vss - $core_y0}] -number_of_straps 1 \
    -starts_with GROUND -extend_to_boundary -allow_out_of_core
  add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_spacing \
    -pitch $sram_height -offset [expr {$upper_vdd - $core_y0}] -number_of_straps 1 \
    -starts_with POWER -extend_to_boundary -allow_out_of_core
}

# Central channel straps, spread evenly between the two macro rows
set channel_y0 [expr {$core_y0 + $sram_height}]
set channel_y1 [expr {$core_y1 - $sram_height}]
set channel_pairs [expr {int(ceil(($channel_y1 - $channel_y0) / $channel_pitch))}]
set channel_step [expr {round(100 * ($channel_y1 - $channel_y0) / $channel_pairs) / 100.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_spacing \
  -pitch $channel_step \
  -offset [expr {$channel_y0 - $core_y0 + ($channel_step - $met5_width - $met5_spacing) / 2}] \
  -number_of_straps $channel_pairs -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The macros bring their own rings, so only the met4 ring to met5 vias are added.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
