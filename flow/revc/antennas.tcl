source [file join [file dirname [info script]] .. antennas.tcl]

# DIODES BESIDE TIE CELLS
# The repair places its diodes without the tie cells' padding, and the spare islands put a tie cell beside
# the inputs that it protects, so the diodes are made legal again with the padding and routed anew.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
