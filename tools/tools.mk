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
	PLACED_ODB=$(PLACED_ODB) EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(LAYPNR) -exit tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(SRAM_LIB) $(EQUIV_DIR)/in/
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# PROOF AGAINST THE RTL
# The synthesized and the final netlist of each level are proved equal to that level's RTL, with the
# synthesis stages as hints. The synthesized netlist keeps every port and is proved with scan_en free.
# The final netlist carries the stitched chains, so scan_en is held at 0 and the scan outputs are
# taken off both sides, as in the placed proof above. Only exit code 0 passes: an undecided point
# fails the run.
PROOF_LEVELS := reva revb
PROOF_RTL_reva = $(RTL_FILES)
PROOF_RTL_revb = $(REVB_RTL_FILES)
PROOF_SYNTH_reva := $(BUILD)/synth
PROOF_SYNTH_revb := build/revb/synth
PROOF_FINAL_reva := $(BUILD)/final/psd_engine.odb
PROOF_FINAL_revb := build/revb/final/psd_engine.odb
PROOF_DIR_reva := $(BUILD)/proof
PROOF_DIR_revb := build/revb/proof

define PROOF_RULES
.PHONY: rtl-proof-$(1) rtl-proof-$(1)-synth rtl-proof-$(1)-final
rtl-proof-$(1):
	status=0; \
	$$(MAKE) --no-print-directory rtl-proof-$(1)-synth || status=1; \
	$$(MAKE) --no-print-directory rtl-proof-$(1)-final || status=1; \
	exit $$$$status

rtl-proof-$(1)-synth: $(SRAM_LIB)
	test -f $(PROOF_SYNTH_$(1))/psd_engine.v
	test -d $(PROOF_SYNTH_$(1))/stages
	rm -rf $(PROOF_DIR_$(1))/synth
	mkdir -p $(PROOF_DIR_$(1))/synth/in
	$$(GATESYN) ref --top psd_engine $$(if $$(MAC_LANES),-G MAC_LANES=$$(MAC_LANES)) --lib $$(SLOW_LIB) --lib $$(SRAM_LIB) \
	  --findings $(PROOF_DIR_$(1))/synth/findings.txt -o $(PROOF_DIR_$(1))/synth/in/ref.v $$(PROOF_RTL_$(1)) \
	  > $(PROOF_DIR_$(1))/synth/ref.log 2>&1 || (tail -20 $(PROOF_DIR_$(1))/synth/ref.log; exit 1)
	cp $(PROOF_SYNTH_$(1))/psd_engine.v $(PROOF_DIR_$(1))/synth/in/netlist.v
	cp -r $(PROOF_SYNTH_$(1))/stages $(PROOF_DIR_$(1))/synth/in/stages
	cp $$(SLOW_LIB) $$(SRAM_LIB) $(PROOF_DIR_$(1))/synth/in/
	cp tools/equiv_synth.yaml $(PROOF_DIR_$(1))/synth/job.yaml
	cd $$$$(realpath $(PROOF_DIR_$(1))/synth) && $$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep "Verdict" run.log || tail -5 run.log; exit $$$$status

rtl-proof-$(1)-final: $(SRAM_LIB)
	test -f $(PROOF_FINAL_$(1))
	test -d $(PROOF_SYNTH_$(1))/stages
	rm -rf $(PROOF_DIR_$(1))/final
	mkdir -p $(PROOF_DIR_$(1))/final/in
	$$(GATESYN) ref --top psd_engine $$(if $$(MAC_LANES),-G MAC_LANES=$$(MAC_LANES)) --lib $$(SLOW_LIB) --lib $$(SRAM_LIB) \
	  --remove-port scan_out --findings $(PROOF_DIR_$(1))/final/findings.txt -o $(PROOF_DIR_$(1))/final/in/ref.v \
	  $$(PROOF_RTL_$(1)) > $(PROOF_DIR_$(1))/final/ref.log 2>&1 || (tail -20 $(PROOF_DIR_$(1))/final/ref.log; exit 1)
	PLACED_ODB=$(PROOF_FINAL_$(1)) EQUIV_NETLIST=$(PROOF_DIR_$(1))/final/in/netlist.v $$(LAYPNR) -exit tools/equiv_netlist.tcl \
	  > $(PROOF_DIR_$(1))/final/netlist.log 2>&1 || (tail -20 $(PROOF_DIR_$(1))/final/netlist.log; exit 1)
	cp -r $(PROOF_SYNTH_$(1))/stages $(PROOF_DIR_$(1))/final/in/stages
	cp $$(SLOW_LIB) $$(SRAM_LIB) $(PROOF_DIR_$(1))/final/in/
	cp tools/equiv.yaml $(PROOF_DIR_$(1))/final/job.yaml
	cd $$$$(realpath $(PROOF_DIR_$(1))/final) && $$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep "Verdict" run.log || tail -5 run.log; exit $$$$status
endef

$(foreach level,$(PROOF_LEVELS),$(eval $(call PROOF_RULES,$(level))))

# METAL CHANGE
# The router cures antennas with diodes and load gates unless told to use metal bridges alone, and a
# metal-only change may add no cell.
METAL_ROUTE_ARGS ?= -bridge_antennas
export METAL_ROUTE_ARGS
