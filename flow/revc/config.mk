REVC_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(REVC_FLOW_DIR)../config.mk

# REV C
# Rev A's settings, with rev C's netlist and rev B's port budgets and pins.
export WORK_HOME = $(PROJECT_DIR)/build/revc/orfs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/revc/synth/psd_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/revb/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export POST_MACRO_PLACE_TCL = $(REVC_FLOW_DIR)pins.tcl

# FLOORPLAN
# The revision code's tie cells are held from the floorplan on, and the scan swap releases their nets for
# its own edits alone.
export PRE_FLOORPLAN_TCL = $(REVC_FLOW_DIR)revision_code.tcl
export POST_FLOORPLAN_TCL = $(REVC_FLOW_DIR)scan_replace.tcl

# PLACEMENT
# The spare islands join the placement after its last global pass, so that detailed placement makes them
# legal.
export POST_GLOBAL_PLACE_TCL = $(REVC_FLOW_DIR)spares.tcl

# ROUTING
# The tie cells' padding holds through the antenna repairs of both routing steps.
export POST_GLOBAL_ROUTE_TCL = $(REVC_FLOW_DIR)antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/tie_padding.tcl
