set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CENTRAL CHANNEL
# The islands stand on a grid over the channel between the two SRAM rows, which holds all logic but the
# buffers and ties along the macro pins. Its edges are found from the macros.
set core [$block getCoreArea]
set channel_x0 [$core xMin]
set channel_x1 [$core xMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_y0 [$core yMin]
set channel_y1 [$core yMax]
set macros 0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if { [$box yMax] < $middle_y } {
    set channel_y0 [expr {max($channel_y0, [$box yMax])}]
  } else {
    set channel_y1 [expr {min($channel_y1, [$box yMin])}]
  }
}
if { $macros != 10 } {
  utl::error FLW 880 "Spare islands: found $macros macros, not the ten SRAMs."
}

# GRID
# 19 columns by 3 rows at about 120 um, so that no point of the channel is more than about 86 um from an
# island. The east four columns hold logic islands at half that pitch as well, since the drive port and its
# clamp sit there.
set columns 19
set rows 3
set east_columns 4
set pitch_x [expr {double($channel_x1 - $channel_x0) / $columns}]
set pitch_y [expr {double($channel_y1 - $channel_y0) / $rows}]
set east_x0 [expr {$channel_x1 - $east_columns * $pitch_x}]

set logic_kinds {
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  and2 sky130_fd_sc_hd__and2_2
  or2 sky130_fd_sc_hd__or2_2
  inv sky130_fd_sc_hd__inv_2
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  mux2 sky130_fd_sc_hd__mux2_2
  xor2 sky130_fd_sc_hd__xor2_2
  buf sky130_fd_sc_hd__buf_4
}
set flop_master sky130_fd_sc_hd__sdfrtp_1
set tie_master sky130_fd_sc_hd__conb_1

# Half-pitch points: even indices are the coarse islands, the others the dense ones of the east columns.
set islands {}
for {set column 0} {$column <= 2 * ($columns - 1)} {incr column} {
  set x [expr {$channel_x0 + (0.5 + $column / 2.0) * $pitch_x}]
  for {set row 0} {$row <= 2 * ($rows - 1)} {incr row} {
    set y [expr {$channel_y0 + (0.5 + $row / 2.0) * $pitch_y}]
    set coarse [expr {$column % 2 == 0 && $row % 2 == 0}]
    if { !$coarse && $x < $east_x0 } {
      continue
    }
    lappend islands [list [format "c%02dr%d" $column $row] $x $y $coarse]
  }
}

# ISLANDS
# Each island's tie cell drives every spare input of the island from LO, and its HI sets the flop's reset
# inactive. Outputs stay open. Logic spares and the tie nets are dont_touch, so that repair leaves them as
# they are. The flop stays free, because the tree builder refuses a dont_touch sink, and its clock pin
# stays open until the tree step.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set counts [dict create]
foreach island $islands {
  lassign $island name x y coarse
  set members {}

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm LO] connect $low
  lappend members $tie
  dict incr counts tie

  foreach {kind master_name} $logic_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$kind]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
    lappend members $inst
    dict incr counts $kind
  }

  if { $coarse } {
    set high [odb::dbNet_create $block spare_${name}_high]
    [$tie findITerm HI] connect $high
    set flop [odb::dbInst_create $block [$db findMaster $flop_master] spare_${name}_flop]
    foreach pin {D SCD SCE} {
      [$flop findITerm $pin] connect $low
    }
    [$flop findITerm RESET_B] connect $high
    lappend members $flop
    dict incr counts flop
    $high setDoNotTouch 1
  }

  # Nets and cells are held only once connected, since a held object refuses new connections.
  foreach inst $members {
    if { [$inst getMaster] ne [$db findMaster $flop_master] } {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1

  # Two rows of cells around the grid point; detailed placement makes them legal.
  set half [expr {([llength $members] + 1) / 2}]
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] offset {0 1} {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {round($x - $width / 2.0)}]
    foreach inst $part {
      $inst setLocation $left [expr {round($y + ($offset - 0.5) * $row_height)}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
}
global_connect

set total 0
dict for {kind count} $counts {
  incr total $count
}
utl::info FLW 882 [format "Spare islands: %d islands (%d coarse), %d spare cells, grid %.1f x %.1f um, channel %.1f to %.1f um." \
  [llength $islands] [llength [lsearch -all -index 3 $islands 1]] $total [expr {$pitch_x / $dbu}] \
  [expr {$pitch_y / $dbu}] [expr {$channel_y0 / double($dbu)}] [expr {$channel_y1 / double($dbu)}]]
utl::info FLW 883 "Spare cells by kind: $counts"
