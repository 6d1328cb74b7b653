set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feed_length [expr {round(10.0 * $dbu)}]

# BACK GAP KEEP-OUTS
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "met4" } {
    odb::dbObstruction_destroy $obstruction
  }
}

# FEED PINS
# The top level joins the met5 straps at their west and east ends only, so
# the supply pins sit there and the drop is judged from those feed points.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "met5" } {
        continue
      }
      foreach x0 [list [$die xMin] [expr {[$die xMax] - $feed_length}]] {
        if { [$box xMin] > $x0 || [$box xMax] < $x0 + $feed_length } {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin [$box getTechLayer] $x0 [$box yMin] \
          [expr {$x0 + $feed_length}] [$box yMax]
        incr feeds
      }
    }
  }
  if { $feeds == 0 } {
    utl::error FLW 821 "No met5 strap of $net_name reaches the die edge."
  }
  utl::info FLW 822 "$net_name has $feeds feed pins on met5."
}
