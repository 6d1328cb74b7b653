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

$(SCAN_DIR)/psd_engine.v: $(PLACED_ODB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	PLACED_ODB=$(PLACED_ODB) NETLIST=$@ $(OPENROAD_EXE) -threads 4 -exit scripts/write_netlist.tcl \
	  > $@.log 2>&1 || (tail -20 $@.log; rm -f $@; exit 1)

$(SCAN_DIR)/chains.args: $(SCAN_NETLIST) $(SCAN_RECORD) scripts/scan_chains.py
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(if $(SCAN_RECORD),--report $(SCAN_RECORD)) \
	  --plusargs $@.new
	mv $@.new $@

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/chains.args
	tools/scan_shift.sh $(SCAN_DIR) $< $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_NETLIST) tb/scan_shift_tb.sv
