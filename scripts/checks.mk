# CHECKS
CHECKS_DIR ?= build/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# RESET WITH UNKNOWN START
# One run from X, then one from a random start state for each seed.
RESET_X_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

.PHONY: reset-x
reset-x:
	tools/reset_x.sh $(CHECKS_DIR)/reset_x "$(RESET_X_SEEDS)" $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) \
	  tb/reset_x_tb.sv

# SCAN SHIFT
# The chains are traced in the netlist written from the placed database and compared with the record
# that the stitching step leaves beside the flow results. An empty SCAN_RECORD skips that comparison.
PLACED_ODB ?= build/psd_engine/place/psd_engine.odb
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/psd_engine.v
SCAN_RECORD ?= build/psd_engine/orfs/results/sky130hd/psd_engine/base/scan_chains.txt
SCAN_CHAIN_ARGS ?=

$(SCAN_DIR)/psd_engine.v: $(PLACED_ODB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	PLACED_ODB=$(PLACED_ODB) NETLIST=$@ $(OPENROAD_EXE) -threads 4 -exit scripts/write_netlist.tcl \
	  > $@.log 2>&1 || (tail -20 $@.log; rm -f $@; exit 1)

$(SCAN_DIR)/chains.args: $(SCAN_NETLIST) $(SCAN_RECORD) scripts/scan_chains.py
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(if $(SCAN_RECORD),--report $(SCAN_RECORD)) \
	  $(SCAN_CHAIN_ARGS) --plusargs $@.new
	mv $@.new $@

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/chains.args
	tools/scan_shift.sh $(SCAN_DIR) $< $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_NETLIST) tb/scan_shift_tb.sv

# ECO LIMITS
# Rev B's final layout against rev A's, both read as DEF, with the scan chain
# records of both revisions. The rev B checks read what make final and make
# revb-final left and never start the flow, so a missing file fails them.
REVB_FINAL ?= build/revb/final
ECO_REV_A_DEF ?= $(BUILD)/final/psd_engine.def
ECO_REV_B_DEF ?= $(REVB_FINAL)/psd_engine.def
ECO_REV_A_CHAINS ?= $(ORFS_RESULTS)/scan_chains.txt
ECO_REV_B_CHAINS ?= $(REVB_FINAL)/scan_chains.txt

.PHONY: check-eco
check-eco:
	python3 scripts/check_eco.py --rev-a $(ECO_REV_A_DEF) --rev-b $(ECO_REV_B_DEF) --lef $(PLATFORM_LEFS) \
	  $(SRAM_LEF) --record-a $(ECO_REV_A_CHAINS) --record-b $(ECO_REV_B_CHAINS)

# REV B CLOCK REPORT
# The rev A tree in rev B's final layout, with rev B's functional constraints.
# CLOCK_SPEF_DIR names the rev B sign-off run's parasitics, as for rev A.
REVB_CLOCK_DEF ?= $(REVB_FINAL)/psd_engine.def
REVB_CLOCK_SDC ?= constraints/revb/func.sdc
REVB_CLOCK_DIR := $(CHECKS_DIR)/revb_clock

$(REVB_CLOCK_DIR)/%.txt: scripts/clock_report.tcl $(REVB_CLOCK_SDC) FORCE
	mkdir -p $(@D)
	rm -f $@
	CLOCK_CORNER=$* CLOCK_DEF=$(REVB_CLOCK_DEF) CLOCK_SDC=$(REVB_CLOCK_SDC) CLOCK_OUT=$@.new \
	  CLOCK_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_$*).lib $(SRAM_LIB)" \
	  CLOCK_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" CLOCK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(CORNER_$*).spef) \
	  openroad -threads 4 -exit scripts/clock_report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.new $@

.PHONY: revb-clock-report
revb-clock-report: $(REVB_CLOCK_DIR)/slow.txt $(REVB_CLOCK_DIR)/typical.txt $(REVB_CLOCK_DIR)/fast.txt
	python3 scripts/clock_report.py $^

# REV B SCAN SHIFT
# Every chain of the netlist written from rev B's final database, checked
# first against the chain record that the ECO writes.
.PHONY: revb-scan-shift
revb-scan-shift:
	$(MAKE) --no-print-directory scan-shift PLACED_ODB=$(REVB_FINAL)/psd_engine.odb \
	  SCAN_RECORD=$(REVB_FINAL)/scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/revb_scan

# REV B RESET AND FLOORPLAN
# The reset run takes the patched copy of the sources. The floorplan check
# measures utilization on rev A's floorplan, which the ECO keeps.
REVB_SOURCES ?= build/revb/src

.PHONY: revb-reset-x revb-check-floorplan
revb-reset-x: revb-src
	tools/reset_x.sh $(CHECKS_DIR)/revb_reset_x "$(RESET_X_SEEDS)" $(CELL_MODELS) $(SRAM_MODEL) \
	  $(addprefix $(REVB_SOURCES)/,$(RTL_FILES)) $(REVB_SOURCES)/tb/reset_x_tb.sv

revb-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(BUILD)/floorplan/psd_engine.def \
	  --placed $(REVB_FINAL)/psd_engine.def --lef $(PLATFORM_LEFS) $(SRAM_LEF) --drive-half north
