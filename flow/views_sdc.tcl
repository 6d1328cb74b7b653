define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# CONSTRAINTS
# With all three corners loaded, the reference pin of the port budgets is the
# register nearest the mean clock arrival at every corner, so one file serves
# them all.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_sdc -digits 6 $::env(VIEWS_SDC_OUT)
