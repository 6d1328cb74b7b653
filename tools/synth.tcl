lassign $argv out_dir mac_lanes sdc_file sram_lib sram_lef
set rtl_files [lrange $argv 5 end]

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

# LIBRARIES
# The slow corner comes first because it sets the units. The SRAM has a typical view only.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $sram_lef
flow_source $platform/setRC.tcl

# CELLS
# Only flops with a scan twin of the same drive are used, so that the swap after the floorplan is one to one.
# Enable flops are barred because their scan twins are slow, and scan flops and latches are left to later steps.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# REGISTERS
# Every register of the RTL keeps its own flop under its own name and polarity, so that the netlist
# pairs with the RTL register by register in simulation and in the equivalence proof.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_thread_count 8
set parameters {}
if {$mac_lanes ne "-"} {
  lappend parameters -parameter MAC_LANES=$mac_lanes
}
read_rtl -top psd_engine {*}$parameters {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates and the clock mux stay as instantiated, also a gate whose enable synthesis finds constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_4"]

# The revision code's tie cells and their nets stay as instantiated, so that a metal change sets a bit
# by moving one wire. Synthesis adds its own tie cells later, so only the code's cells match here.
set code_cells [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]
if {[llength $code_cells] > 0} {
  set_dont_touch $code_cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $code_cells -filter "direction == output"]]
}

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/checks.txt
report_cell_usage -flat > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

set cells 0
set logic_cells 0
set flops 0
set area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr cells
  if {[get_property $cell is_macro]} continue
  set cell_area [get_property $cell area]
  set area [expr {$area + $cell_area}]
  if {![regexp {__(buf|clkbuf|conb)_} $name]} {
    incr logic_cells
  }
  if {[regexp {__df[a-z]*_} $name]} {
    incr flops
    set cell_area [get_property [get_lib_cells */[regsub {__df} $name {__sdf}]] area]
  }
  set scan_area [expr {$scan_area + $cell_area}]
}

# The floorplan is sized from the area after the scan swap, which this estimates.
set summary [open $out_dir/area.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells $logic_cells"
puts $summary "flops $flops"
puts $summary [format "stdcell_area_um2 %.1f" $area]
puts $summary [format "scan_stdcell_area_um2 %.1f" $scan_area]
close $summary

write_netlist $out_dir/psd_engine.v
