foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is read with the extracted SPEF of this corner, a placed one
# with placement estimates from the platform's wire values.
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  set parasitics placement
}

set report [open $::env(CLOCK_OUT) w]
puts $report "corner $::env(CLOCK_CORNER)"
puts $report "parasitics $parasitics"
puts $report "clocks [lsort [get_property [all_clocks] full_name]]"

# SINKS
# Every register clock pin, macro clock pins included, with the late arrival
# of the rising edge. A macro clock pin that is tied off in the wrapper has no
# arrival and a constant value, and is listed as tied, so that an open clock
# pin still shows.
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set kind register
  if { [[$inst getMaster] isBlock] } {
    set kind macro
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    puts $report [format "sink %s %s %.4f" $kind [get_full_name $pin] $arrival]
  } elseif { [sta::pin_sim_logic_value $pin] in {0 1} } {
    puts $report "tied $kind [get_full_name $pin]"
  } else {
    puts $report "unclocked $kind [get_full_name $pin]"
  }
}

puts $report "end"
close $report
