foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)

# Port budgets count from the mean clock arrival once a tree exists.
set ::clock_tree_built [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if { [info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne "" } {
  read_spef $::env(TIMING_SPEF)
} else {
  source $::env(TIMING_RC)
  estimate_parasitics -placement
}

# ENDPOINTS
# The late slack of every timing check: register data and clear pins, clock gate enables, SRAM inputs and
# output ports.
set out [open $::env(TIMING_OUT) w]
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach pin [get_pins -hierarchical */GATE] {
  lappend endpoints $pin
}
set seen [dict create]
foreach pin $endpoints {
  set name [get_full_name $pin]
  if { [dict exists $seen $name] } {
    continue
  }
  dict set seen $name 1
  set slack [get_property $pin slack_max]
  if { [string is double -strict $slack] && abs($slack) < 1e6 } {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $out "endpoint $name $cell [format %.3f $slack]"
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if { [string is double -strict $slack] && abs($slack) < 1e6 } {
    puts $out "endpoint [get_full_name $port] port [format %.3f $slack]"
  }
}
close $out

# WORST PATHS
# The worst path into each endpoint listed in TIMING_PATHS, one JSON file each, in the list's order.
if { [info exists ::env(TIMING_PATHS)] && [file exists $::env(TIMING_PATHS)] } {
  set list [open $::env(TIMING_PATHS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  set index 0
  foreach name $names {
    set pins [get_pins -quiet $name]
    if { [llength $pins] == 0 } {
      set pins [get_ports $name]
    }
    report_checks -to $pins -path_delay max -format json > $::env(TIMING_JSON_DIR)/path_$index.json
    incr index
  }
}
