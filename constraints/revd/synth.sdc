source [file join [file dirname [info script]] flow.sdc]

# SYNTHESIS MARGIN
# The wires across the central channel and into the SRAM rows cost 1 to 2 ns after placement, so synthesis
# aims 1.5 ns inside the period.
set_clock_uncertainty -setup 1.9 [get_clocks clk]
