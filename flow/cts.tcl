source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] tie_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set tree_cells {}
foreach cell {buf_6 buf_8 buf_12 buf_16 inv_4 inv_8 inv_12 inv_16 clkinv_4 clkinv_8 clkbuf_8} {
  lappend tree_cells sky130_fd_sc_hd__$cell
}
clock_tree_synthesis -max_skew 0.3 -max_sink_slew 0.2 -buf_list $tree_cells -distance_between_buffers 400

# TREE TUNING
# The builder balances by its own delay model, and the timer finds the branches
# that double back towards the mux later than those to the ends of the central
# channel. Tuning by skew alone, without the data paths, narrows that gap.
estimate_parasitics -placement
repair_clock_tree -no_timing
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
