FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build/psd_engine

# DESIGN
export DESIGN_NAME = psd_engine
export DESIGN_NICKNAME = psd_engine
export PLATFORM = sky130hd
export WORK_HOME = $(BUILD_DIR)/orfs
export NUM_CORES = 8

# SYNTHESIS HAND-OFF
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/psd_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# LIBRARIES AND CORNERS
include $(FLOW_DIR)/macros.mk
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(PROJECT_DIR)/$(SRAM_LEF)
export ADDITIONAL_LIBS = $(PROJECT_DIR)/$(SRAM_LIB)
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM_NAME).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Flops without a scan twin of the same drive, and the scan flops with an
# enable, must never come in through repair.
export DONT_USE_CELLS = sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* \
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn_* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx*

# FLOORPLAN
export DIE_AREA = 0 0 2309.20 1759.84
export CORE_AREA = 11.04 13.60 2298.16 1746.24
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_feeds.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_first.tcl
# At 0.55 the strap columns of the central channel overflowed the global
# route, and 0.48 is barely over what the cells need (0.477).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# CLOCK TREE
# The tree, the second reading of the SDC and the repair after it are one
# script of our own (flow/cts.tcl), which the Makefile runs in place of the
# stock step. Port budgets count from the mean clock arrival, so the SDC is
# read again under a name of its own once the tree exists.
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
# Overflow was still falling after the stock 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# FINISH
# Metal fill on met1 to met4 by the platform's fill rules. The Makefile passes
# a copy of the rules without met5, and the GDS merge streams the fill with a
# technology copy, both on the command line, because the platform sets its own
# after this file.
export USE_FILL = 1
