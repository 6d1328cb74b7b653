source [file join [file dirname [info script]] .. flow.sdc]

# REV B PORT BUDGETS
# The maximum delays of rev A are set again, and the minimum delays stay.
set_input_delay {*}$outside -max 6.7 $link_inputs
set_output_delay {*}$outside -max 7.3 $link_outputs
