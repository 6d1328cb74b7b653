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

proc latest_pin { net } {
  set latest -1e9
  set latest_name ""
  foreach pin [get_pins -of_objects $net] {
    if { ![dict exists $::sinks [get_full_name $pin]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest } {
      set latest $arrival
      set latest_name [get_full_name $pin]
    }
  }
  return [list $latest_name $latest]
}

proc latest_sink { net } {
  return [lindex [latest_pin $net] 1]
}

set worst_net ""
set worst -1e9
set extracted {}
dict for {name unused} $leaves {
  set latest [latest_pin [get_nets $name]]
  dict set extracted $name $latest
  set arrival [lindex $latest 1]
  if { $arrival > $worst } {
    set worst $arrival
    set worst_net $name
  }
}

# LOAD BUDGET
# A lumped load is put on one leaf net, in place of its extracted wire, until
# its latest sink reaches the insertion limit. The search halves the step until
# it is under 1 fF.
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

# EVERY LEAF NET
# A load set on a net replaces its extracted parasitics, so the budgets above are the lumped load that a
# leaf could carry instead of its wire. Here the wire is first matched by the lumped load that gives the
# same latest arrival, and the budget is the load beyond it, so the arrivals are taken before any search.
# Both loads are found on the bisection's grid of 0.5 pF / 512, just under 1 fF, by straight-line
# estimates through the steps already timed. That takes about five timing updates a leaf instead of ten.
set step [expr {0.5 / 512}]

proc timed_arrival { net steps } {
  set_load [expr {$steps * $::step}] $net
  return [latest_sink $net]
}

# The last step inside the limit (512 when none crosses it), and every step timed on the way.
proc lumped_crossing { net } {
  set timed [dict create 0 [timed_arrival $net 0]]
  if { [dict get $timed 0] >= $::limit } {
    return [list 0 $timed]
  }
  set low 0
  set high 512
  set next 64
  set guesses 0
  while { 1 } {
    set at [timed_arrival $net $next]
    dict set timed $next $at
    if { $at < $::limit } {
      set low $next
    } else {
      set high $next
    }
    if { $low == 512 || $high - $low <= 1 } {
      break
    }

    # Secant through the steps on either side of the limit, or beyond the last two steps inside it while
    # none has crossed. After six guesses the bracket is halved instead, in case the estimates keep
    # landing on one side.
    incr guesses
    if { $guesses > 6 } {
      set next [expr {($low + $high) / 2}]
      continue
    }
    if { [dict exists $timed $high] } {
      set from $low
      set to $high
    } else {
      set from [lindex [lsort -integer [dict keys $timed]] end-1]
      set to $low
    }
    set rise [expr {[dict get $timed $to] - [dict get $timed $from]}]
    if { $rise > 0 } {
      set estimate [expr {$from + ($::limit - [dict get $timed $from]) * ($to - $from) / $rise}]
    } else {
      set estimate 512
    }
    set next [expr {min($high - 1, max($low + 1, int(floor($estimate))))}]
    if { ![dict exists $timed $high] && $estimate >= 512 } {
      set next 512
    }
  }
  set_load 0.0 $net
  return [list $low $timed]
}

# The lumped load, in steps, at which the arrival reaches the extracted net's own, between timed steps.
proc wire_steps { timed arrival } {
  set keys [lsort -integer [dict keys $timed]]
  set from [lindex $keys 0]
  if { $arrival <= [dict get $timed $from] } {
    return 0.0
  }
  foreach to [lrange $keys 1 end] {
    set low [dict get $timed $from]
    set high [dict get $timed $to]
    if { $arrival <= $high } {
      return [expr {$from + ($arrival - $low) * ($to - $from) / ($high - $low)}]
    }
    set from $to
  }
  return ""
}

proc spare_flops { net } {
  set count 0
  foreach pin [get_pins -of_objects $net] {
    if { [dict exists $::sinks [get_full_name $pin]]
         && [string match "spare_*_flop" [get_full_name [get_cells -of_objects $pin]]] } {
      incr count
    }
  }
  return $count
}

if { [info exists ::env(CLOCK_ALL_LEAVES)] && $::env(CLOCK_ALL_LEAVES) ni {"" 0} } {
  if { $::env(CLOCK_ALL_LEAVES) ne "1" } {
    error "CLOCK_ALL_LEAVES is $::env(CLOCK_ALL_LEAVES), expected 0 or 1"
  }

  # The unused port-1 clock pins of the SRAMs are tied low, so their nets have no arrival. Any other net
  # without one is an error.
  set rows {}
  set tied {}
  dict for {name latest} $extracted {
    set net [get_nets $name]
    lassign $latest pin arrival
    if { $pin eq "" } {
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if { [llength $drivers] == 1
           && [string match "*__conb_*" [get_property [get_cells -of_objects $drivers] ref_name]] } {
        lappend tied $name
        continue
      }
      error "leaf net $name has no clock arrival at its sinks"
    }
    if { [llength [get_property [get_pins $pin] clocks]] == 0 } {
      error "the latest sink $pin of leaf net $name has no clock"
    }

    set count 0
    foreach sink [get_pins -of_objects $net] {
      if { [dict exists $sinks [get_full_name $sink]] } {
        incr count
      }
    }
    if { $arrival >= $limit } {
      set budget 0
      set wire "-"
    } else {
      lassign [lumped_crossing $net] crossing timed
      set wire_load [wire_steps $timed $arrival]
      if { $wire_load eq "" } {
        error "leaf net $name is later with its extracted wire than with 0.5 pF in its place"
      }
      set wire [format %.0f [expr {$wire_load * $step * 1000}]]
      if { $crossing == 512 } {
        set budget ">500"
      } else {
        set budget [format %.0f [expr {max(0.0, ($crossing - $wire_load) * $step * 1000)}]]
      }
    }
    lappend rows [list [expr {$budget eq ">500" ? 1e9 : $budget}] $name $budget $wire $pin $arrival $count \
      [spare_flops $net]]
  }
  if { [llength $rows] == 0 } {
    error "no leaf net has a clock arrival"
  }

  set rows [lsort -real -index 0 [lsort -real -decreasing -index 5 $rows]]
  puts $report "every_leaf [llength $rows] leaf nets by budget beyond the wire, [llength $tied] tied: [lsort $tied]"
  foreach row $rows {
    lassign $row key name budget wire pin arrival count spares
    puts $report [format "leaf_budget %-26s budget_ff %4s wire_ff %4s latest %-58s %.4f sinks %3d spare_flops %d" \
      $name $budget $wire $pin $arrival $count $spares]
  }
  lassign [lindex $rows 0] key name budget wire pin arrival count spares
  puts $report [format "smallest_budget %s budget_ff %s latest %s %.4f spare_flops %d" $name $budget $pin $arrival \
    $spares]
}
puts $report "end"
close $report
