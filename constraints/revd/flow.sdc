source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk scan_clk}]
# Both clocks reach every register through u_clock_mux, and test_mode lets exactly one through.
set_clock_groups -logically_exclusive -group clk -group scan_clk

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
set_max_transition 1.5 [current_design]

# FUNCTIONAL PORTS
set outside [at_mean_arrival clk]
set link_inputs [get_ports {in_valid in_data[*] drv_strobe rsp_ready}]
set_input_delay {*}$outside -max 5.1 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set link_outputs [get_ports {in_ready drv_data[*] rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 5.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# SCAN PORTS
# scan_en is left free here so that shift paths get hold repair in the flow.
set tester [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tester -max 20.0 $scan_inputs
set_input_delay {*}$tester -min 0.0 $scan_inputs
set_output_delay {*}$tester -max 20.0 [get_ports scan_out[*]]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out[*]]
# In functional mode the scan ports keep the link budgets against clk, so the flow times and repairs the
# chains' last flops to scan_out under both clocks.
set_input_delay {*}$outside -max 5.1 -add_delay [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_in[*]]
set_output_delay {*}$outside -max 5.5 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports scan_out[*]]

# RESET AND TEST MODE
# rst_n and test_mode are asynchronous to both clocks, and test_mode also reaches every clear through the
# reset bypass. The flow bounds each path to rev A's 6.0 ns, which the reset tree behind the bypass meets.
# In functional mode sign-off holds rst_n, which then reaches the synchronizer alone, to 4.5 ns. The zero
# input delays only give the timer start points, and they have no reference pin, so each bound counts from
# the pin.
set_input_delay -clock clk 0.0 [get_ports {rst_n test_mode}]
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n test_mode}]
# In shift mode the tester drives rst_n on scan_clk, and its hold into the synchronizer is timed there.
# Against clk, rst_n has no launching edge, and test_mode is a constant in both modes, so those hold
# checks would be fictitious.
set_input_delay {*}$tester -min 0.0 -add_delay [get_ports rst_n]
set_false_path -hold -from [get_clocks clk] -through [get_ports rst_n]
set_false_path -hold -from [get_ports test_mode]
