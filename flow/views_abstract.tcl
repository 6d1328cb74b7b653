read_db $::env(VIEWS_ODB)

# SUPPLY STRAPS
# The supply pins of the database are the met5 strap ends alone. Each whole
# strap is added to its pin in this session, so that the abstract gives the
# top every strap as pin metal. The database on disk is not changed.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  puts "$name: $straps met5 straps"
}

# ABSTRACT
# Every layer in use is obstructed over the whole die. The Makefile then takes
# the met5 obstruction out again, because met5 holds only the straps, which
# are pins, and the top level routes across the block between them.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
