source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] .. tie_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_OUT_DIR)

# CLOCK INSERTION AT SIGN-OFF'S EXTRACTION
# The clock sinks are judged in functional mode with the slow corner's rules that sign-off extracts with
# (REVD_RCX_RULES) and the kit's cut resistances that sign-off sets. The platform's own rules read the
# latest sink about 0.2 ns earlier than sign-off does. The cut values the database held are put back before
# it is written.
set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set held_cuts {}
proc signoff_extraction { } {
  global cuts held_cuts
  set tech [ord::get_db_tech]
  if { [llength $held_cuts] == 0 } {
    foreach {layer ohms} $cuts {
      lappend held_cuts $layer [[$tech findLayer $layer] getResistance]
    }
  }
  foreach {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 signoff
  extract_parasitics -for_timing -ext_model_file $::env(REVD_RCX_RULES)
  foreach {layer ohms} $held_cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc sink_range { } {
  set first 1e9
  set last -1e9
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
  }
  return [list $first $last]
}

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
signoff_extraction
lassign [sink_range] first last
utl::info FLW 881 [format "ECO: clock sinks from %.3f to %.3f ns before the edit." $first $last]

# CLOCK MUX BESIDE THE ROOT
# The tree step puts the mux at the mean place of the clock sinks, and the builder then put the root cell of
# the tree below it where its own clustering found the middle, 269 um away on rev D's netlist (98 um on rev
# C's). The mux, the weakest cell that every sink waits for, then drives that wire on a slow edge. The mux
# moves to the root cell's side: its output net becomes a few microns long, and the trunks of both clocks,
# which come up from the clock and test channel, reach it over a shorter wire. Every sink gains alike, so
# skew is unchanged.
set mux [$block findInst u_clock_mux.u_mux]
set mux_net [[$mux findITerm X] getNet]
set loads {}
foreach iterm [$mux_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { [llength $loads] != 1 || [llength [$mux_net getBTerms]] != 0 } {
  utl::error FLW 882 "ECO: the clock mux drives [llength $loads] cells, where the tree gives it one root cell."
}
set root [[lindex $loads 0] getInst]
set root_box [$root getBBox]
set mux_box [$mux getBBox]
set from_x [$mux_box xMin]
set from_y [$mux_box yMin]
set distance [expr {(abs([$root_box xMin] - $from_x) + abs([$root_box yMin] - $from_y)) / double($dbu)}]
utl::info FLW 883 [format "ECO: clock mux at (%.2f, %.2f) um, its root cell %s (%s) %.1f um away." \
  [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] [$root getName] \
  [[$root getMaster] getName] $distance]

# CLOCK GATES OF THE LATEST SINKS
# A bank behind a clock gate waits for the gate and for the stages of its own sub-tree, so a bank behind the
# smallest gate can be the latest group of the tree. When the latest sink lies within 0.05 ns of the clock
# report's 3.5 ns limit, then for each sink within 0.08 ns of the latest, the clock gate at most three
# stages above it goes up to the largest size, and so does the stage that the gate drives. Cells above the
# gate keep their size, since a larger input there would load every sink behind them. Below that point the
# edit is left out, because every larger gate also loads the leaf net that it shares with other sinks.
set late_limit 3.45
set stronger {
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
  sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4
  sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}

proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE} } {
      return $iterm
    }
  }
  return NULL
}

set resized {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $last <= $late_limit || ![string is double -strict $arrival] || abs($arrival) > 1e6
       || $arrival < $last - 0.08 } {
    continue
  }
  set below NULL
  set cell [clock_driver [sta::sta_to_db_pin $pin]]
  for { set stage 0 } { $stage < 3 && $cell ne "NULL" && $cell ne $mux } { incr stage } {
    if { [string match sky130_fd_sc_hd__sdlclkp_* [[$cell getMaster] getName]] } {
      foreach candidate [list $cell $below] {
        if { $candidate ne "NULL" && [dict exists $stronger [[$candidate getMaster] getName]]
             && [lsearch -exact $resized $candidate] < 0 } {
          lappend resized $candidate
        }
      }
      break
    }
    set input [clock_input $cell]
    if { $input eq "NULL" } {
      break
    }
    set below $cell
    set cell [clock_driver $input]
  }
}
utl::info FLW 889 "ECO: [llength $resized] clock cells of the latest sinks resized: [join [lmap cell $resized {
  format {%s (%s)} [$cell getName] [[$cell getMaster] getName]}] {, }]."

# A mux within 50 um of its root cell already drives a short wire, and new routes would cost more than the
# move saves, so it stays. With no cell to move or resize the routed database passes on unchanged.
set move_mux [expr {$distance > 50.0}]
if { !$move_mux && [llength $resized] == 0 } {
  utl::info FLW 880 [format "ECO: no edit, the mux is %.1f um from its root cell and the latest sink at %.3f ns." \
    $distance $last]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
} else {
  # EDITS
  # Filler cells and metal fill come out, every cell is locked but the mux and the resized cells, which take
  # their own status back after, and the legaliser puts the mux on the nearest free sites west of the root
  # cell. The global router keeps the routed layout and routes only the nets of the edited cells again.
  foreach inst [$block getInsts] {
    if { [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  set held_status {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend held_status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  source [file join [file dirname [info script]] .. global_route.tcl]
  global_route -start_incremental

  if { $move_mux } {
    set mux_width [expr {[$mux_box xMax] - [$mux_box xMin]}]
    $mux setPlacementStatus PLACED
    $mux setLocation [expr {[$root_box xMin] - $mux_width}] [$root_box yMin]
  }
  foreach cell $resized {
    $cell setPlacementStatus PLACED
    $cell swapMaster [[ord::get_db] findMaster [dict get $stronger [[$cell getMaster] getName]]]
  }
  detailed_placement
  foreach {inst status} $held_status {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set mux_box [$mux getBBox]
  set distance [expr {(abs([$root_box xMin] - [$mux_box xMin]) + abs([$root_box yMin] - [$mux_box yMin])) / double($dbu)}]
  utl::info FLW 884 [format "ECO: clock mux at (%.2f, %.2f) um after the edit, %.1f um from its root cell." \
    [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}] $distance]

  # ROUTING
  set touched_nets {}
  foreach cell [concat [expr {$move_mux ? [list $mux] : {}}] $resized] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend touched_nets $net
      }
    }
  }
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 885 "ECO: [llength [lsort -unique $touched_nets]] nets of the edited cells routed again: [join [lmap net [lsort -unique $touched_nets] {$net getName}] {, }]."
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
  if { [file exists $out_dir/eco_route_drc.rpt] && [file size $out_dir/eco_route_drc.rpt] > 0 } {
    utl::error FLW 886 "ECO: the detailed router left violations, see eco_route_drc.rpt."
  }
  if { [check_antennas -report_file $out_dir/eco_antennas.rpt] } {
    utl::error FLW 887 "ECO: antenna violations remain, see eco_antennas.rpt."
  }

  signoff_extraction
  lassign [sink_range] first last
  utl::info FLW 888 [format "ECO: clock sinks from %.3f to %.3f ns after the edit." $first $last]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]

  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
write_db $out_dir/psd_engine.odb
