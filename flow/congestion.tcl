read_db $::env(PLACED_ODB)
source [file join [file dirname [info script]] global_route.tcl]
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
