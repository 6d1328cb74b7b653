read_db $::env(VIEWS_ODB)

# PHYSICAL CELLS
# Tap and fill cells have supply pins alone. They stay in the netlist with
# power pins, which LVS at the top reads, and are left out of the other.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lmap pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin
  }]
  if {![llength $signals] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "physical cells: [lsort $physical]"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
