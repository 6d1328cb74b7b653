# The run-time SRAM LEF gives every macro input a gate area, so the nets
# that end on a macro are repaired here as well. The ratio margin leaves room
# for the reroutes of later repairs.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt
