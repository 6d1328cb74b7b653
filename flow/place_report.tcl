set reports $::env(REPORTS_DIR)

# SETUP AND HOLD
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/place_setup_ends.rpt

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/place_limits.rpt
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  -violators -digits 3 > $reports/place_checks.rpt

# SUMMARY
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_worst_slack -min -digits 3 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
