REVC_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(REVC_FLOW_DIR)../config.mk

# REV C
# Rev A's settings, with rev C's netlist and rev B's port budgets and pins.
export WORK_HOME = $(PROJECT_DIR)/build/revc/orfs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/revc/synth/psd_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/revb/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export POST_MACRO_PLACE_TCL = $(REVC_FLOW_DIR)pins.tcl
