REVD_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(REVD_FLOW_DIR)../revc/config.mk

# REV D
# Rev C's settings, floorplan, pins, spares and tree on rev C1's outline, with rev D's netlist and its
# constraints at 10.0 ns. REVD_DIR names the build folder, rev D's own or the trial's.
export WORK_HOME = $(PROJECT_DIR)/$(REVD_DIR)/orfs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(REVD_DIR)/synth/psd_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/revd/flow.sdc
export FLOW_SDC = $(SDC_FILE)
