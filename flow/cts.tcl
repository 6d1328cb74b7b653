source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] tie_padding.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# The clock mux is the root, fixed at the centre of the central channel during
# placement. The trunk runs from the clk pin at the mouth of the clock and test
# channel straight up that channel to the mux. Below the mux one tree is
# balanced over every register, clock gate and SRAM clock pin.
# With a skew bound the builder keeps to one buffer family unless it is given
# a list, and that family adds about 13% of latency. The list is the set of
# strong buffers and inverters that the builder picks when left alone.
set tree_cells {}
foreach cell {buf_6 buf_8 buf_12 buf_16 inv_4 inv_8 inv_12 inv_16 clkinv_4 clkinv_8 clkbuf_8} {
  lappend tree_cells sky130_fd_sc_hd__$cell
}
clock_tree_synthesis -max_skew 0.3 -max_sink_slew 0.2 -buf_list $tree_cells
detailed_placement

# TRUNK CHECK
# Every cell between the clock pins and the mux must stand in the clock and
# test channel, or the trunk has left the path that the floorplan keeps for it.
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    u_spectrum_ram1?u_macro { set west [$inst getBBox] }
    u_reference_ram?u_macro { set east [$inst getBBox] }
    u_clock_mux?u_mux { set root $inst }
  }
}
foreach pin_name {A0 A1} {
  set net [[$root findITerm $pin_name] getNet]
  set trunk {}
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if { $x < [$west xMax] || $x > [$east xMin] } {
      utl::error FLW 851 "Trunk cell [$inst getName] at x = [expr {$x / double($dbu)}] um lies outside the clock and test channel."
    }
    lappend trunk [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  utl::info FLW 852 "Trunk from [$net getName] to [$root getName]/$pin_name: [join $trunk {, }]."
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
