# TOOLS
GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= /usr/local/bin/eqcheck
POPPY ?= /usr/local/bin/poppy
OPENROAD_EXE ?= $(LAYPNR)
export OPENROAD_EXE
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME PDK_ROOT

# SYNTHESIS
# MAC_LANES is left to the RTL's default unless given, as in `make synth MAC_LANES=2 SYNTH_DIR=...`.
MAC_LANES ?=
SYNTH_DIR ?= build/psd_engine/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/psd_engine.v
SYNTH_SDC ?= constraints/synth.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis runs again only when the content of its inputs or the lane count changes.
$(SYNTH_DIR)/inputs.sha256: tools/synth.tcl $(SYNTH_SDC) constraints/flow.sdc $(RTL_FILES) design.json $(SRAM_LIB) $(SRAM_LEF) FORCE
	mkdir -p $(@D)
	sha256sum $(filter-out FORCE,$^) > $@.new
	echo "MAC_LANES $(MAC_LANES)" >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(or $(MAC_LANES),-) $(SYNTH_SDC) $(SRAM_LIB) $(SRAM_LEF) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/area.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The last netlist of the flow through global placement, scan chains stitched, against the RTL with scan_en
# held low and the scan outputs removed from both. The checker refuses paths through the build link, so it
# runs in the real folder with its inputs one folder below.
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PLACED_ODB ?= build/psd_engine/place/3_3_place_gp.odb
EQUIV_DIR ?= build/psd_engine/equiv

.PHONY: equiv
equiv: $(SYNTH_NETLIST) $(SRAM_LIB)
	test -f $(PLACED_ODB)
	test $(PLACED_ODB) -nt $(SYNTH_NETLIST) || (echo "equiv: $(PLACED_ODB) is older than $(SYNTH_NETLIST)"; exit 1)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top psd_engine $(if $(MAC_LANES),-G MAC_LANES=$(MAC_LANES)) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	PLACED_ODB=$(PLACED_ODB) EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v $(LAYPNR) -exit tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(SRAM_LIB) $(EQUIV_DIR)/in/
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
