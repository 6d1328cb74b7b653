# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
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
