foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC finds only
# once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# TIMING MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name psd_engine $::env(VIEWS_LIB)
