source [file join [file dirname [info script]] flow.sdc]

# SYNTHESIS MARGIN
# Synthesis sizes every path until it just meets the clock, and the wires across the central channel and
# into the SRAM rows then cost 1 to 2 ns. Synthesis alone therefore aims 1.5 ns inside the core period.
set_clock_uncertainty -setup 1.9 [get_clocks clk]
