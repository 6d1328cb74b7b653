foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set limit $::env(CLOCK_LIMIT)

# LEAF NETS
# A leaf net is a clock net that reaches register or SRAM clock pins. Its
# latest sink is the latest rising arrival among them.
set sinks {}
set leaves {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
  dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
}

proc latest_sink { net } {
  set latest -1e9
  foreach pin [get_pins -of_objects $net] {
    if { ![dict exists $::sinks [get_full_name $pin]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

set worst_net ""
set worst -1e9
dict for {name unused} $leaves {
  set arrival [latest_sink [get_nets $name]]
  if { $arrival > $worst } {
    set worst $arrival
    set worst_net $name
  }
}

# LOAD BUDGET
# Extra capacitance is put on one leaf net until its latest sink reaches the
# insertion limit. The search halves the step until it is under 1 fF.
proc budget { name } {
  set net [get_nets $name]
  set low 0.0
  set high 0.5
  set_load $high $net
  if { [latest_sink $net] < $::limit } {
    set_load 0.0 $net
    return ">500"
  }
  while { $high - $low > 0.001 } {
    set middle [expr {($low + $high) / 2}]
    set_load $middle $net
    if { [latest_sink $net] < $::limit } {
      set low $middle
    } else {
      set high $middle
    }
  }
  set_load 0.0 $net
  return [format %.0f [expr {$low * 1000}]]
}

set report [open $::env(CLOCK_OUT) w]
puts $report "corner $::env(CLOCK_CORNER) limit $limit"
puts $report [format "latest_leaf %s %.4f budget_ff %s" $worst_net $worst [budget $worst_net]]
foreach register $::env(CLOCK_REGISTERS) {
  set cells [get_cells ${register}*]
  if { [llength $cells] != 1 } {
    error "[llength $cells] cells match the register $register, one expected"
  }
  set name [get_full_name [get_nets -of_objects [get_pins -of_objects $cells -filter "name == CLK"]]]
  puts $report [format "leaf %s of %s %.4f budget_ff %s" $name $register [latest_sink [get_nets $name]] [budget $name]]
}
puts $report "end"
close $report
