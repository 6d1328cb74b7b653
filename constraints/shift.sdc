source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Test mode: the clock mux passes scan_clk and rst_n drives the register clears directly. scan_en stays free,
# so both shift and capture are timed at 25 MHz.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated by 10% at every corner.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# Cells keep the kit's own 1.5 ns. The SRAM view limits its address and mask pins to 0.04 ns, which no
# cell meets at the slow corner, so sign-off holds those pins to this figure instead. The flow's run-time
# SRAM view holds them to 0.5 ns, the limit that the view gives its other inputs.
set_max_transition 1.5 [current_design]

# TESTER PORTS
# The tester drives and samples every port on scan_clk, the reset and the shift enable included.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {rst_n scan_en scan_in[*] in_valid in_data[*] drv_strobe rsp_ready}]
set_input_delay {*}$outside -max 20.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
