# SCAN OUTPUTS
# The RTL ties the scan outputs low, so the netlist goes to the proof without them.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 8} {
  error "equiv_netlist: $removed scan outputs removed, 8 expected"
}
write_verilog $::env(EQUIV_NETLIST)
