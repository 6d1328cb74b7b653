source [file join [file dirname [info script]] .. func.sdc]

# REV B PORT BUDGETS
# The top level's second plan leaves every functional port more of the period. The maximum delays of rev A
# are set again, and the minimum delays stay.
set_input_delay {*}$outside -max 6.7 $link_inputs
set_input_delay {*}$outside -max 6.7 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 7.3 $link_outputs
set_output_delay {*}$outside -max 7.3 [get_ports scan_out[*]]
