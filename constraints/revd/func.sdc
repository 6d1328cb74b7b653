source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode: the clock mux passes clk and the reset comes from the synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off, so the scan flops load their data pins and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner, so
# sign-off holds those pins to the kit cells' 1.5 ns instead.
set_max_transition 1.5 [current_design]

# INPUT LINK, DRIVE STROBE AND RESPONSE READY
set outside [at_mean_arrival clk]
set link_inputs [get_ports {in_valid in_data[*] drv_strobe rsp_ready}]
set_input_delay {*}$outside -max 5.1 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# INPUT READY, DRIVE WORD AND RESPONSE LINK
set link_outputs [get_ports {in_ready drv_data[*] rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 5.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# SCAN PORTS
# The scan ports keep the link budgets in this mode. scan_out shows the last flop of each chain.
set_input_delay {*}$outside -max 5.1 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 5.5 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# RESET
# rst_n is asynchronous and reaches only the first synchronizer flop in this mode. The path is bounded
# to 4.5 ns, under half the period, so that the flop is placed near the pin. The zero input delay only
# gives the timer a start point. It has no reference pin, so the bound counts from the pin.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 4.5 -from [get_ports rst_n]
# rst_n has no launching clock, so a hold check against clk would be fictitious.
set_false_path -hold -from [get_ports rst_n]
