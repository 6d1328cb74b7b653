# SCAN FLOPS
# The swap to scan flops reconnects every flop pin, which a dont_touch net refuses, so the code nets are
# released for the swap alone.
set code_nets [get_nets -of_objects [get_pins {u_revision_code.u_code*/LO u_revision_code.u_code*/HI}]]
unset_dont_touch $code_nets
source [file join [file dirname [info script]] .. scan_replace.tcl]
set_dont_touch $code_nets
utl::info FLW 886 "Revision code: [llength $code_nets] code nets held again after the scan swap."
