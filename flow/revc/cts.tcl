source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] .. tie_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE FLOPS
# The spare flops join the free clock below the mux here and not at placement, so that no placement or
# repair step before the tree sees them on the clock. The builder then balances them with the other
# sinks, and a metal change can use one without touching the tree.
set spare_clock [[[$block findInst u_clock_mux.u_mux] findITerm X] getNet]
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match spare_*_flop [$inst getName]] } {
    [$inst findITerm CLK] connect $spare_clock
    incr spare_flops
  }
}
utl::info FLW 867 "$spare_flops spare flops joined the free clock."

# CLOCK GATES
# Each gate stands at the mean place of the clock pins that it drives, so that its subtree is short and
# the gate takes the place of the buffer that the builder would otherwise put there. It is sized for the
# number of those pins.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      if { [$iterm isClocked] || [string match clk* [[$iterm getMTerm] getName]] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set gates 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if { [llength $sinks] == 0 } {
    utl::error FLW 861 "Clock gate [$inst getName] drives no clock pin."
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set size 4
  if { [llength $sinks] <= 4 } {
    set size 1
  } elseif { [llength $sinks] <= 16 } {
    set size 2
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$size]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  incr gates
}
utl::info FLW 862 "$gates clock gates moved to their clock pins and sized."

# CLOCK ROOT
# The builder puts the root of the tree at the middle of the clock sinks, and
# the clock and test channel lies a few hundred microns east of it. Left above
# the channel, the mux would drive that root over a long wire with a slow edge,
# so it is moved to the mean position of the sinks. The long wire then becomes
# part of the trunk, where the builder repeats it.
set mux [$block findInst u_clock_mux.u_mux]
set sum_x 0
set sum_y 0
set sinks 0
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [$iterm isClocked] || ($macro && [string match clk* [[$iterm getMTerm] getName]]) } {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
}
$mux setPlacementStatus PLACED
$mux setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
detailed_placement
$mux setPlacementStatus FIRM
set box [$mux getBBox]
utl::info FLW 853 [format "Clock mux moved to (%.2f, %.2f) um, the mean of %d clock sinks." \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $sinks]

# CLOCK TREE
# The trunk runs from the clk pin at the mouth of the clock and test channel up
# that channel and along the central channel to the mux. Below the mux one tree
# is balanced over every register, clock gate and SRAM clock pin.
# With a skew bound the builder keeps to one buffer family unless it is given
# a list, and that family adds about 13% of latency. The list is the set of
# strong buffers and inverters that the builder picks when left alone.
# Without a distance the builder drives the whole trunk from one cell at the
# pin, and the mux then switches on a slow edge.
# The skew bound is the sign-off limit of 0.6 ns less a margin for routing, since
# the gated branches cannot all be balanced as closely as rev A's tree. Cells stand
# up to 800 um apart: at 400 um the builder put 12 to 15 levels between the mux and
# the sinks, and the spare base's tree came 0.4 ns later than release 1.1's.
set tree_cells {}
foreach cell {buf_6 buf_8 buf_12 buf_16 inv_4 inv_8 inv_12 inv_16 clkinv_4 clkinv_8 clkbuf_8} {
  lappend tree_cells sky130_fd_sc_hd__$cell
}
clock_tree_synthesis -max_skew 0.5 -max_sink_slew 0.2 -buf_list $tree_cells -distance_between_buffers 800

# TRUNK AND UPPER LEVELS
# Every sink waits for the trunk and the tree's first levels, and the builder sized them for skew, not for
# speed: with the gates in the tree it chose buf_8 and inv_4 for the trunk, which drive its 400 um
# stretches with slow edges. Those cells take the strongest size of their kind, which moves every sink
# alike and leaves the skew as it was.
proc strongest_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {__(clk)?inv_[0-9]+$} $master] } {
    set target sky130_fd_sc_hd__inv_16
  } elseif { [regexp {__(clk)?buf_[0-9]+$} $master] } {
    set target sky130_fd_sc_hd__buf_16
  } else {
    return 0
  }
  if { $master eq $target } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $target]
  return 1
}

set strongest 0
set net [[$mux findITerm A0] getNet]
while { [set driver [$net getFirstOutput]] ne "NULL" } {
  set inst [$driver getInst]
  incr strongest [strongest_kind $inst]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
    }
  }
}
set level_nets [list [[$mux findITerm X] getNet]]
for {set level 0} {$level < 3} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] } {
        incr strongest [strongest_kind $inst]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
  }
  set level_nets $next_nets
}
utl::info FLW 865 "$strongest trunk and upper-level clock cells sized to the strongest of their kind."

# GATES UP THE TREE
# The builder hangs a gate with one sink, the macro gates above all, where a register would hang, and the
# gate's own delay then makes its sinks the latest of the tree. A gate whose sinks arrive late is joined
# to the net one buffer, or two inverters, nearer the root, so the clock keeps its polarity, and this is
# repeated while its sinks stay late. The functional clock alone is judged.
proc clock_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc gated_sinks { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match clkbuf_* [$inst getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pins {*}[gated_sinks [$output getNet]]
        }
      }
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc latest_of { names } {
  set latest -1.0
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set limit [expr {$middle + 0.1}]
utl::info FLW 863 [format "Clock arrivals %.3f to %.3f ns, middle %.3f ns, gates pulled up above %.3f ns." \
  [lindex $arrivals 0] [lindex $arrivals end] $middle $limit]

# A round that leaves the latest sink later than before is taken back, because the joined gates load the
# upper levels that every other sink shares.
set latest [lindex $arrivals end]
for {set round 1} {$round <= 2} {incr round} {
  set joins {}
  foreach inst [$block getInsts] {
    if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
      continue
    }
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    if { [latest_of $sinks] <= $limit } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set parent [clock_driver [$clock_pin getNet]]
    if { $parent eq "NULL" || ![string match clkbuf_* [$parent getName]] } {
      continue
    }
    set upper [clock_input_net $parent]
    if { [string match *__inv_* [[$parent getMaster] getName]] || [string match *__clkinv_* [[$parent getMaster] getName]] } {
      set grandparent [clock_driver $upper]
      if { $grandparent eq "NULL" || ![string match clkbuf_* [$grandparent getName]]
           || ![string match *inv_* [[$grandparent getMaster] getName]] } {
        continue
      }
      set upper [clock_input_net $grandparent]
    }
    lappend joins [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $upper
  }
  estimate_parasitics -placement
  set joined_latest -1.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $joined_latest } {
      set joined_latest $arrival
    }
  }
  if { [llength $joins] > 0 && $joined_latest > $latest } {
    foreach join $joins {
      lassign $join clock_pin net
      $clock_pin disconnect
      $clock_pin connect $net
    }
    estimate_parasitics -placement
    utl::info FLW 866 [format "Round %d: %d gates joined nearer the root made the latest sink %.3f ns, so they were taken back." \
      $round [llength $joins] $joined_latest]
    break
  }
  utl::info FLW 864 "Round $round: [llength $joins] gates joined nearer the root."
  set latest $joined_latest
  if { [llength $joins] == 0 } {
    break
  }
}
unset_case_analysis [get_ports test_mode]

# Leaf cells left with no load by the moves are removed.
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1 } {
        set net [$iterm getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        break
      }
    }
  }
}
detailed_placement

# TRUNK CHECK
# Every cell between the clock pins and the mux must stand in the clock and
# test channel or in the central channel, or the trunk has left the path that
# the floorplan keeps for it.
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    u_spectrum_ram1?u_macro { set west [$inst getBBox] }
    u_reference_ram?u_macro { set east [$inst getBBox] }
    u_inverse_ram0?u_macro { set north [$inst getBBox] }
  }
}
foreach pin_name {A0 A1} {
  set net [[$mux findITerm $pin_name] getNet]
  set trunk {}
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set in_channel [expr {$x >= [$west xMax] && $x <= [$east xMin]}]
    set in_central [expr {$y >= [$west yMax] && $y <= [$north yMin]}]
    if { !$in_channel && !$in_central } {
      utl::error FLW 851 [format "Trunk cell %s at (%.1f, %.1f) um lies outside both channels." \
        [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lappend trunk [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  utl::info FLW 852 "Trunk from [$net getName] to [$mux getName]/$pin_name: [join $trunk {, }]."
}

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -digits 3 > $reports/cts_skew_$scene.rpt
  report_clock_latency -scenes $scene -digits 3 > $reports/cts_latency_$scene.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_worst_slack -max -digits 3 > $reports/cts_summary.rpt
report_tns -digits 3 >> $reports/cts_summary.rpt
report_worst_slack -min -digits 3 >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
