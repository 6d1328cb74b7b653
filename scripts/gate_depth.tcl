foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# CLOCK PATH OF EACH SINK
# From every register and SRAM clock pin back to the clock mux, through buffers, inverters and clock
# gates, counting the gates. A sink behind two gates in series stands where the tree cannot balance it.
proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set name [[$iterm getMTerm] getName]
      if { $name in {A CLK} } {
        return $iterm
      }
    }
  }
  return NULL
}

set sinks 0
set deepest 0
set series {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && ($pin eq "CLK" || [string match clk? $pin]) && [$iterm getNet] ne "NULL" } {
      if { ![string match *sdlclkp* $master] } {
        lappend clock_pins $iterm
      }
    }
  }
  foreach iterm $clock_pins {
    set net [$iterm getNet]
    set gates 0
    set steps 0
    set reached 0
    while { $net ne "NULL" && $steps < 100 } {
      incr steps
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set cell [$driver getInst]
      if { [$cell getName] eq "u_clock_mux.u_mux" } {
        set reached 1
        break
      }
      if { [string match *sdlclkp* [[$cell getMaster] getName]] } {
        incr gates
      }
      set input [input_iterm $cell]
      if { $input eq "NULL" } {
        break
      }
      set net [$input getNet]
    }
    # A tied SRAM clock pin never reaches the mux.
    if { !$reached } {
      continue
    }
    incr sinks
    set deepest [expr {max($deepest, $gates)}]
    if { $gates > 1 } {
      lappend series "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set out [open $::env(CLOCK_OUT) w]
puts $out "sinks $sinks"
puts $out "most_gates $deepest"
puts $out "in_series [llength $series] [lrange $series 0 9]"
close $out
