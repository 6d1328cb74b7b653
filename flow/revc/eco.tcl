source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] .. tie_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out_dir $::env(ECO_OUT_DIR)

# LATEST CLOCK SINKS
# The tree is judged on the routed wires in functional mode. On the clock path of each sink within 0.08 ns
# of the latest, a buffer that drives nothing but the next clock cell is taken out, since the builder
# put it there only to balance, and a clock gate is sized up one step, because a small gate's slow edge
# also slows the cells behind it. Inverters are never taken out, so no branch changes polarity.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set stronger [dict create]
foreach chain {{sdlclkp_1 sdlclkp_2 sdlclkp_4}} {
  foreach small [lrange $chain 0 end-1] large [lrange $chain 1 end] {
    dict set stronger sky130_fd_sc_hd__$small sky130_fd_sc_hd__$large
  }
}
set mux [$block findInst u_clock_mux.u_mux]

proc sink_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend arrivals [list $pin $arrival]
    }
  }
  return [lsort -real -index 1 $arrivals]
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

set arrivals [sink_arrivals]
set latest [lindex $arrivals end 1]
utl::info FLW 871 [format "ECO: clock sinks from %.3f to %.3f ns before the edits." [lindex $arrivals 0 1] $latest]

set padding {}
set resized {}
foreach entry $arrivals {
  lassign $entry pin arrival
  if { $arrival < $latest - 0.08 } {
    continue
  }
  set cell [clock_driver [sta::sta_to_db_pin $pin]]
  while { $cell ne "NULL" && $cell ne $mux } {
    set master [[$cell getMaster] getName]
    set input [clock_input $cell]
    if { $input eq "NULL" } {
      break
    }
    if { [string match clkbuf_* [$cell getName]] && [regexp {__(clk)?buf_[0-9]+$} $master] } {
      set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if { [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 && [lsearch -exact $padding $cell] < 0 } {
        lappend padding $cell
      }
    } elseif { [dict exists $stronger $master] && [lsearch -exact $resized $cell] < 0 } {
      lappend resized $cell
    }
    set cell [clock_driver $input]
  }
}

# EDITS
# Filler cells and metal fill come out, every cell is locked but the resized ones, and the global router
# keeps the routed layout and routes only the nets of the resized cells.
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] .. global_route.tcl]
global_route -start_incremental

set touched_nets {}
foreach cell $padding {
  set input [clock_input $cell]
  set upstream [$input getNet]
  set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set dead [$output getNet]
  set load [lsearch -all -inline -not [$dead getITerms] $output]
  utl::info FLW 877 "ECO: padding buffer [$cell getName] ([[$cell getMaster] getName]) taken out."
  odb::dbInst_destroy $cell
  foreach iterm $load {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbNet_destroy $dead
  lappend touched_nets $upstream
}
foreach cell $resized {
  set from [[$cell getMaster] getName]
  $cell swapMaster [[ord::get_db] findMaster [dict get $stronger $from]]
  $cell setPlacementStatus PLACED
  utl::info FLW 872 "ECO: [$cell getName] from $from to [[$cell getMaster] getName]."
  foreach iterm [$cell getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched_nets [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 873 "ECO: [llength $padding] padding buffers taken out, [llength $resized] clock gates resized, [llength [lsort -unique $touched_nets]] nets routed again."
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1
if { [file exists $out_dir/eco_route_drc.rpt] && [file size $out_dir/eco_route_drc.rpt] > 0 } {
  utl::error FLW 874 "ECO: the detailed router left violations, see eco_route_drc.rpt."
}
if { [check_antennas -report_file $out_dir/eco_antennas.rpt] } {
  utl::error FLW 875 "ECO: antenna violations remain, see eco_antennas.rpt."
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set arrivals [sink_arrivals]
utl::info FLW 876 [format "ECO: clock sinks from %.3f to %.3f ns after the edits." \
  [lindex $arrivals 0 1] [lindex $arrivals end 1]]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out_dir/psd_engine.odb
