foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set out_dir $::env(METAL_OUT_DIR)
file mkdir $out_dir

# SHAPES
proc wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $shapes
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend shapes [list via $boxes]
    } else {
      lappend shapes [list wire [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]]]
    }
  }
  return $shapes
}

proc pin_shapes { iterm } {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" } {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc touching { a b } {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# The box is cut along the edges of the other boxes, and each piece must lie in one of them.
proc covered { box boxes } {
  lassign $box layer x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach other $boxes {
    lassign $other other_layer ox1 oy1 ox2 oy2
    foreach x [list $ox1 $ox2] {
      if { $x > $x1 && $x < $x2 } { lappend xs $x }
    }
    foreach y [list $oy1 $oy2] {
      if { $y > $y1 && $y < $y2 } { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set cx [expr {($xa + $xb) / 2.0}]
      set cy [expr {($ya + $yb) / 2.0}]
      set inside 0
      foreach other $boxes {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if { $other_layer eq $layer && $cx >= $ox1 && $cx <= $ox2 && $cy >= $oy1 && $cy <= $oy2 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        return 0
      }
    }
  }
  return 1
}

proc find_root { parents node } {
  upvar $parents parent
  while { $parent($node) != $node } {
    set node $parent($node)
  }
  return $node
}

# CHANGED NETS
set changed {}
set list_file [open $::env(METAL_NETS)]
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 941 "Metal change: net $name is not in the design."
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    utl::error FLW 941 "Metal change: net $name is a special or supply net."
  }
  if { [$net getWire] ne "NULL" } {
    utl::error FLW 941 "Metal change: net $name still has wiring, which the changed DEF must leave out."
  }
  dict set changed [$net getName] $net
}
close $list_file
if { [dict size $changed] == 0 } {
  utl::error FLW 941 "Metal change: $::env(METAL_NETS) names no net."
}
utl::info FLW 942 "Metal change: [dict size $changed] nets to route."

# HELD WIRING
# Every other net becomes special, its wires special wires of the same shapes, so that the router can neither
# route it again nor move it. Nets without wiring become special too and are left alone.
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set shapes 0
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while { [$itr next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
  incr held_shapes $shapes
}
utl::info FLW 943 "Metal change: [llength $held] nets held as special wiring, $held_shapes shapes."

# The router may move other wires to make way, so a checksum of every special box is compared after routing.
proc held_signature { block } {
  set sum 0
  set count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        set term [expr {[$box xMin] + 7 * [$box yMin] + 13 * [$box xMax] + 17 * [$box yMax]}]
        set sum [expr {($sum * 31 + $term) % 2305843009213693951}]
      }
    }
  }
  return "$count $sum"
}
set signature [held_signature $block]

# ROUTING
# Via3 and every layer above it stay as they are, so the changed nets route on met1 to met3 alone.
# A metal-only change may add no cell, so antennas are cured with metal alone: METAL_ROUTE_ARGS carries the
# router's option for that.
set cell_count [llength [$block getInsts]]
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -output_drc $out_dir/route_drc.rpt -verbose 1 \
  {*}$::env(METAL_ROUTE_ARGS)
if { [llength [$block getInsts]] != $cell_count } {
  utl::error FLW 944 "Metal change: routing took the cell count from $cell_count to [llength [$block getInsts]]."
}

set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 944 "Metal change: the router left $violations violations, see route_drc.rpt."
}
set antennas 0
set report [open $out_dir/antennas.rpt w]
foreach name [dict keys $changed] {
  set count [check_antennas -net $name -verbose -report_file $out_dir/antenna_net.rpt]
  puts $report "$name $count"
  if { [file exists $out_dir/antenna_net.rpt] } {
    set net_report [open $out_dir/antenna_net.rpt]
    puts -nonewline $report [read $net_report]
    close $net_report
    file delete $out_dir/antenna_net.rpt
  }
  incr antennas $count
}
close $report
if { $antennas > 0 } {
  utl::error FLW 945 "Metal change: $antennas antenna violations on the changed nets, see antennas.rpt."
}
if { [held_signature $block] ne $signature } {
  utl::error FLW 946 "Metal change: the router changed the held wiring."
}

# NEW WIRING
# Only the cut and metal layers from mcon to met3 may carry new shapes. The li1 square of a new mcon must lie
# inside the cell's own li1 pin, so that the li1 mask stays as it is.
set allowed {li1 mcon met1 via met2 via2 met3}
set routed 0
set opens 0
set new_boxes {}
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  set shapes [wire_shapes $net]
  set iterms [$net getITerms]
  if { [llength $shapes] == 0 } {
    if { [llength $iterms] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 947 "Metal change: net $name got no wiring."
    }
    utl::info FLW 948 "Metal change: net $name has one connection and no wiring."
    continue
  }
  incr routed
  set pins {}
  foreach iterm $iterms {
    lappend pins [pin_shapes $iterm]
  }
  foreach bterm [$net getBTerms] {
    set bterm_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend bterm_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $bterm_shapes
  }
  set li1_pins {}
  foreach pin $pins {
    foreach box $pin {
      if { [lindex $box 0] eq "li1" } {
        lappend li1_pins $box
      }
    }
  }
  foreach shape $shapes {
    lassign $shape kind boxes
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if { $layer ni $allowed } {
        utl::error FLW 949 "Metal change: net $name has a new shape on $layer at ($x1 $y1) ($x2 $y2)."
      }
      if { $layer eq "li1" && ($kind ne "via" || ![covered $box $li1_pins]) } {
        utl::error FLW 949 "Metal change: net $name has li1 outside its pins at ($x1 $y1) ($x2 $y2)."
      }
      lappend new_boxes $box
    }
  }

  # Every pin and every wire and via of the net must join one piece of metal.
  set nodes [concat [lmap shape $shapes {list wire [lindex $shape 1]}] [lmap pin $pins {list pin $pin}]]
  array unset parent
  for { set i 0 } { $i < [llength $nodes] } { incr i } {
    set parent($i) $i
  }
  for { set i 0 } { $i < [llength $nodes] } { incr i } {
    lassign [lindex $nodes $i] kind_i boxes_i
    for { set j [expr {$i + 1}] } { $j < [llength $nodes] } { incr j } {
      lassign [lindex $nodes $j] kind_j boxes_j
      if { $kind_i eq "pin" && $kind_j eq "pin" } {
        continue
      }
      set joined 0
      foreach a $boxes_i {
        foreach b $boxes_j {
          if { [touching $a $b] } {
            set joined 1
            break
          }
        }
        if { $joined } {
          break
        }
      }
      if { $joined } {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set roots [lsort -unique [lmap i [array names parent] {find_root parent $i}]]
  if { [llength $roots] != 1 } {
    utl::warn FLW 950 "Metal change: net $name is in [llength $roots] pieces."
    incr opens
  }
}
if { $opens > 0 } {
  utl::error FLW 950 "Metal change: $opens changed nets are open."
}
utl::info FLW 951 "Metal change: $routed nets routed on met1 to met3 in [llength $new_boxes] new shapes, with no\
  violations, antenna violations or opens."

# METAL FILL
# The fill step keeps fill 3 um from all other metal. Fill on met1 to met3 that lies closer than that to a new
# wire or via is removed, so the new wires see the same clearance to fill as every other wire. Met4 fill
# stays, since nothing new is drawn there.
set fill_space [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set bucket 20000  ;# fill is looked up in squares of 20 um
set buckets [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { $layer ni {met1 met2 met3} } {
    continue
  }
  set rect [$fill getRect]
  for { set gx [expr {[$rect xMin] / $bucket}] } { $gx <= [$rect xMax] / $bucket } { incr gx } {
    for { set gy [expr {[$rect yMin] / $bucket}] } { $gy <= [$rect yMax] / $bucket } { incr gy } {
      dict lappend buckets "$layer $gx $gy" $fill
    }
  }
}
set removed [dict create]
foreach box $new_boxes {
  lassign $box layer x1 y1 x2 y2
  if { $layer ni {met1 met2 met3} } {
    continue
  }
  set zone [list $layer [expr {$x1 - $fill_space}] [expr {$y1 - $fill_space}] [expr {$x2 + $fill_space}] \
    [expr {$y2 + $fill_space}]]
  lassign $zone - zx1 zy1 zx2 zy2
  for { set gx [expr {$zx1 / $bucket}] } { $gx <= $zx2 / $bucket } { incr gx } {
    for { set gy [expr {$zy1 / $bucket}] } { $gy <= $zy2 / $bucket } { incr gy } {
      if { ![dict exists $buckets "$layer $gx $gy"] } {
        continue
      }
      foreach fill [dict get $buckets "$layer $gx $gy"] {
        set rect [$fill getRect]
        if { [touching $zone [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] } {
          dict set removed $fill $layer
        }
      }
    }
  }
}
set fill_report [open $out_dir/fill_removed.txt w]
set by_layer [dict create met1 0 met2 0 met3 0]
dict for {fill layer} $removed {
  set rect [$fill getRect]
  puts $fill_report "$layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  dict incr by_layer $layer
  odb::dbFill_destroy $fill
}
close $fill_report
set counts [join [lmap {layer count} $by_layer {string cat "$layer $count"}] {, }]
utl::info FLW 952 "Metal change: fill removed near the new wiring: $counts."

# SCRATCH RESULT
# DEF has no form for special wires of odd width, such as the router's small patches, so the held nets lose
# their special wiring again before the DEF is written. It holds the changed nets' wiring and the fill.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $out_dir/routed.def
