BUILD := build/psd_engine
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/psd_engine/base
ORFS_REPORTS := $(BUILD)/orfs/reports/sky130hd/psd_engine/base
PLACED_ODB := $(BUILD)/place/psd_engine.odb

include flow/macros.mk
include tools/tools.mk
include scripts/checks.mk
include flow/views.mk

PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of one stage's inputs and is rewritten only
# when they differ.
STAMPS := $(BUILD)/stamps
FLOORPLAN_INPUTS := $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF) \
  flow/config.mk flow/macros.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_feeds.tcl \
  flow/scan_replace.tcl
PLACE_INPUTS := flow/place_first.tcl flow/scan_stitch.tcl flow/tie_padding.tcl flow/place_report.tcl
CTS_INPUTS := flow/tie_padding.tcl flow/cts.tcl
GRT_INPUTS := flow/global_route.tcl flow/tie_padding.tcl flow/antennas.tcl
ROUTE_INPUTS := flow/config.mk
FINAL_INPUTS := flow/config.mk flow/gds_pins.py
CONGESTION_INPUTS := flow/congestion.tcl flow/global_route.tcl flow/tie_padding.tcl
PICTURE_INPUTS := flow/picture.tcl

$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
$(STAMPS)/place.sha256: $(PLACE_INPUTS) FORCE
$(STAMPS)/cts.sha256: $(CTS_INPUTS) FORCE
$(STAMPS)/grt.sha256: $(GRT_INPUTS) FORCE
$(STAMPS)/route.sha256: $(ROUTE_INPUTS) FORCE
$(STAMPS)/final.sha256: $(FINAL_INPUTS) FORCE
$(STAMPS)/congestion.sha256: $(CONGESTION_INPUTS) FORCE
$(STAMPS)/picture.sha256: $(PICTURE_INPUTS) FORCE
$(STAMPS)/%.sha256:
	mkdir -p $(@D)
	new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

# FLOW
# The flow starts from the synthesized netlist and the flow SDC, copied in as
# its own synthesis results, so that it never synthesizes again.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(ORFS_RESULTS)/1_2_yosys.sdc: constraints/flow.sdc
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/floorplan/psd_engine.def: $(STAMPS)/floorplan.sha256
	mkdir -p $(@D)
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(@D)/psd_engine.odb
	$(call WRITE_DEF,$(ORFS_RESULTS)/2_floorplan.odb,$@)

$(BUILD)/place/psd_engine.def: $(BUILD)/floorplan/psd_engine.def $(STAMPS)/place.sha256
	mkdir -p $(@D)
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(PLACED_ODB)
	cp $(ORFS_REPORTS)/place_*.rpt $(@D)/
	$(call WRITE_DEF,$(PLACED_ODB),$@)

$(BUILD)/cts/psd_engine.def: $(BUILD)/place/psd_engine.def $(STAMPS)/cts.sha256
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
	cp $(ORFS_RESULTS)/4_cts.odb $(@D)/psd_engine.odb
	cp $(ORFS_REPORTS)/cts_*.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(BUILD)/grt/psd_engine.def: $(BUILD)/cts/psd_engine.def $(STAMPS)/grt.sha256
	mkdir -p $(@D)
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(@D)/psd_engine.odb
	cp $(ORFS_REPORTS)/grt_antennas.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(BUILD)/route/psd_engine.def: $(BUILD)/grt/psd_engine.def $(STAMPS)/route.sha256
	mkdir -p $(@D)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(@D)/psd_engine.odb
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/drt_antennas.log $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

# The platform's KLayout technology streams metal fill to layers of its own
# name, which no deck reads, so a copy maps each metal's fill to the kit's fill
# layer (met1 to cmm1.fill, 36/28, and so on to met5).
FILL_MAP := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
$(BUILD)/platform/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed "s|'met5.psa6 : 72/93';|&$(FILL_MAP)|" $< > $@.new
	test $$(grep -c "met5.FILL : 59/28" $@.new) -eq 1
	mv $@.new $@

# Met5 belongs to the supply straps and to the top level, whose wires cross the block there, so the
# platform's fill rules are copied without their met5 layer.
$(BUILD)/platform/fill.json: $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@.new
	mv $@.new $@

# The GDS is the flow's merge of the routed DEF with the cell and SRAM layouts.
# Its pin shapes are then copied from the pin to the drawing datatype, so
# that the top level's wires meet metal at the block's edge.
$(BUILD)/final/psd_engine.def: $(BUILD)/route/psd_engine.def $(STAMPS)/final.sha256 $(BUILD)/platform/sky130hd.lyt \
    $(BUILD)/platform/fill.json
	mkdir -p $(@D)
	$(ORFS) do-finish FILL_CONFIG=$(abspath $(BUILD)/platform/fill.json)
	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(abspath $(BUILD)/platform/sky130hd.lyt)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$(ORFS_RESULTS)/6_final.gds \
	  -rd out_gds=$(@D)/psd_engine.gds -r flow/gds_pins.py > $(@D)/gds_pins.log 2>&1 \
	  || (cat $(@D)/gds_pins.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.odb $(@D)/psd_engine.odb
	cp $(ORFS_RESULTS)/6_final.v $(@D)/psd_engine.v
	cp $(ORFS_RESULTS)/6_final.def $@

$(BUILD)/place/congestion.rpt: $(BUILD)/place/psd_engine.def $(STAMPS)/congestion.sha256
	PLACED_ODB=$(PLACED_ODB) CONGESTION_REPORT=$@ $(OPENROAD_EXE) -threads 8 -exit flow/congestion.tcl \
	  > $(@D)/congestion.log 2>&1 || (tail -20 $(@D)/congestion.log; exit 1)

$(BUILD)/place/psd_engine.png: $(BUILD)/place/psd_engine.def $(STAMPS)/picture.sha256
	TECH_LEF=$(word 1,$(PLATFORM_LEFS)) SC_LEF=$(word 2,$(PLATFORM_LEFS)) ADDITIONAL_LEFS=$(SRAM_LEF) \
	  PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $@.log 2>&1
	test -s $@

# CLOCK REPORT
# Insertion and skew over every register and SRAM clock pin, one timer session
# for each corner. A stage's DEF is read with placement estimates unless
# CLOCK_SPEF_DIR holds an extracted SPEF for each corner, named as the corner's
# Liberty file ends.
CLOCK_STAGE ?= cts
CLOCK_DIR = $(BUILD)/clock/$(CLOCK_STAGE)
CLOCK_SPEF_DIR ?=
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CORNER_slow := ss_100C_1v60
CORNER_typical := tt_025C_1v80
CORNER_fast := ff_n40C_1v95

$(CLOCK_DIR)/%.txt: $(BUILD)/$(CLOCK_STAGE)/psd_engine.def scripts/clock_report.tcl constraints/func.sdc FORCE
	mkdir -p $(@D)
	rm -f $@
	CLOCK_CORNER=$* CLOCK_DEF=$< CLOCK_SDC=constraints/func.sdc CLOCK_OUT=$@.new \
	  CLOCK_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_$*).lib $(SRAM_LIB)" \
	  CLOCK_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" CLOCK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(CORNER_$*).spef) \
	  openroad -threads 4 -exit scripts/clock_report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.new $@

.PHONY: clock-report
clock-report: $(CLOCK_DIR)/slow.txt $(CLOCK_DIR)/typical.txt $(CLOCK_DIR)/fast.txt
	python3 scripts/clock_report.py $^

.PHONY: floorplan place cts global-route route final check-floorplan early-place
floorplan: $(BUILD)/floorplan/psd_engine.def

place: $(BUILD)/place/psd_engine.def $(BUILD)/place/congestion.rpt $(BUILD)/place/psd_engine.png
	cat $(BUILD)/place/place_summary.rpt

cts: $(BUILD)/cts/psd_engine.def
	cat $(BUILD)/cts/cts_summary.rpt

global-route: $(BUILD)/grt/psd_engine.def

route: $(BUILD)/route/psd_engine.def

final: $(BUILD)/final/psd_engine.def

check-floorplan: $(BUILD)/place/psd_engine.def
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(BUILD)/floorplan/psd_engine.def \
	  --placed $< --lef $(PLATFORM_LEFS) $(SRAM_LEF)

early-place: $(BUILD)/place/psd_engine.def
	signoff run signoff/psd_engine.toml --early $< --out build/signoff_early_place

# README PICTURE
# A picture of rev C's final routed layout, committed as doc/layout.png. Below about 1,000 pixels across
# the viewer leaves out the standard cells.
LAYOUT_DEF ?= build/revc/final/psd_engine.def

.PHONY: picture
picture: $(LAYOUT_DEF) flow/picture.tcl
	TECH_LEF=$(word 1,$(PLATFORM_LEFS)) SC_LEF=$(word 2,$(PLATFORM_LEFS)) ADDITIONAL_LEFS=$(SRAM_LEF) \
	  PICTURE_DEF=$(LAYOUT_DEF) PICTURE_PNG=doc/layout.png PICTURE_PIXELS=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s doc/layout.png

# REV B
# Rev B is the ECO of rev A's final database. Its sources are rev A's with the patches of eco/ applied,
# in a copy under build/revb/src, and its synthesis is that copy's, for the equivalence proof. The ECO
# script edits rev A's final database, and the GDS is merged from the result as rev A's is.
REVB := build/revb
REVB_SRC := $(REVB)/src
REVB_RESULTS := $(BUILD)/orfs/results/sky130hd/psd_engine/revb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
REVB_RTL_FILES := $(addprefix $(REVB_SRC)/,$(RTL_FILES))
REVB_SYNTH := $(REVB)/synth/psd_engine.v
ECO_INPUTS := flow/eco_revb.tcl flow/global_route.tcl flow/tie_padding.tcl
REVB_FINAL_INPUTS := flow/gds_pins.py

$(STAMPS)/revb_src.sha256: $(ECO_PATCHES) $(RTL_FILES) tb/psd_engine_tb.sv tb/reset_x_tb.sv $(wildcard model/*.py) \
  $(wildcard tests/cases/revb/*) FORCE
$(STAMPS)/eco.sha256: $(ECO_INPUTS) FORCE
$(STAMPS)/revb_final.sha256: $(REVB_FINAL_INPUTS) FORCE

$(REVB_SRC)/patched: $(STAMPS)/revb_src.sha256
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb model tests $(REVB_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(REVB_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: revb-src revb-synth
revb-src: $(REVB_SRC)/patched

revb-synth: $(REVB_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVB)/synth RTL_FILES="$(REVB_RTL_FILES)"

$(REVB)/eco/psd_engine.def: $(BUILD)/final/psd_engine.def $(STAMPS)/eco.sha256 $(BUILD)/platform/fill.json
	mkdir -p $(@D)
	ECO_START_ODB=$(BUILD)/final/psd_engine.odb ECO_OUT_DIR=$(@D) ECO_THREADS=8 \
	  ECO_SCAN_RECORD=$(ORFS_RESULTS)/scan_chains.txt ECO_FILL_RULES=$(BUILD)/platform/fill.json \
	  $(OPENROAD_EXE) -exit flow/eco_revb.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	grep "FLW-091[34]" $(@D)/eco.log

$(REVB)/final/psd_engine.def: $(REVB)/eco/psd_engine.def $(STAMPS)/revb_final.sha256 $(BUILD)/platform/sky130hd.lyt
	mkdir -p $(@D) $(REVB_RESULTS) $(BUILD)/orfs/logs/sky130hd/psd_engine/revb
	cp $(REVB)/eco/psd_engine.def $(REVB_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=revb do-gds KLAYOUT_TECH_FILE=$(abspath $(BUILD)/platform/sky130hd.lyt)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$(REVB_RESULTS)/6_final.gds \
	  -rd out_gds=$(@D)/psd_engine.gds -r flow/gds_pins.py > $(@D)/gds_pins.log 2>&1 \
	  || (cat $(@D)/gds_pins.log; exit 1)
	cp $(REVB)/eco/psd_engine.odb $(REVB)/eco/psd_engine.v $(REVB)/eco/scan_chains.txt $(@D)/
	cp $(REVB)/eco/psd_engine.def $@

.PHONY: revb-eco revb-final
revb-eco: $(REVB)/eco/psd_engine.def
revb-final: revb-synth $(REVB)/final/psd_engine.def

# SIGN-OFF
# From a clean checkout: synthesis and the flow to GDS for rev A, the ECO and its GDS for rev B, rev C's
# own flow and rev C1's metal change on it, rev D's own flow, then the whole sign-off run of each level and
# the project's own checks on each, which run even where an earlier one failed. Rev A and rev B make one
# chain, rev C and rev C1 another, and rev D a third. Rev C's [frozen] check starts from rev B's final DEF,
# so the first chain builds rev B's GDS before rev A's sign-off, and rev C's sign-off waits for it. Rev D's
# [frozen] check starts from rev C1's final DEF, so rev D's sign-off waits for that. The synthesized and
# the final netlist of each level are proved equal to its RTL. Rev A's and rev B's sign-off runs go side by
# side once rev B's GDS exists, so five runs can stand at once. The clock reports read each sign-off run's
# extracted SPEF, and the scan chains are traced in the routed databases. After a change that moves the
# recorded figures, SIGNOFF_ARGS=--record writes them anew.
SIGNOFF_DIR ?= build/signoff_full
REVB_SIGNOFF_DIR ?= build/signoff_revb
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-reva signoff-revb
signoff: $(SRAM_LIB) $(SRAM_LEF) $(BUILD)/platform/sky130hd.lyt $(BUILD)/platform/fill.json
	mkdir -p build/signoff_logs
	rm -f build/signoff_logs/failed_* build/signoff_logs/revb_final_done build/signoff_logs/revc1_final_done
	status=0; \
	{ $(MAKE) --no-print-directory revb-final || touch build/signoff_logs/failed_ab; \
	  touch build/signoff_logs/revb_final_done; \
	  $(MAKE) --no-print-directory signoff-reva > build/signoff_logs/reva.log 2>&1 \
	    || touch build/signoff_logs/failed_ab & \
	  $(MAKE) --no-print-directory signoff-revb > build/signoff_logs/revb.log 2>&1 \
	    || touch build/signoff_logs/failed_ab; \
	  wait; } > build/signoff_logs/reva_revb.log 2>&1 & \
	ab=$$!; \
	{ $(MAKE) --no-print-directory revc-final || touch build/signoff_logs/failed_c; \
	  $(MAKE) --no-print-directory revc1-final || touch build/signoff_logs/failed_c1; \
	  touch build/signoff_logs/revc1_final_done; \
	  while test ! -e build/signoff_logs/revb_final_done; do sleep 20; done; \
	  { $(MAKE) --no-print-directory signoff-revc revc-unit-proof-common-state revc-unit-proof-invariant \
	    || touch build/signoff_logs/failed_c; } > build/signoff_logs/revc.log 2>&1 & \
	  $(MAKE) --no-print-directory signoff-revc1 > build/signoff_logs/revc1.log 2>&1 \
	    || touch build/signoff_logs/failed_c1; \
	  wait; } > build/signoff_logs/revc_build.log 2>&1 & \
	c=$$!; \
	{ $(MAKE) --no-print-directory revd-final || touch build/signoff_logs/failed_d; \
	  while test ! -e build/signoff_logs/revc1_final_done; do sleep 20; done; \
	  $(MAKE) --no-print-directory signoff-revd || touch build/signoff_logs/failed_d; } \
	  > build/signoff_logs/revd.log 2>&1 & \
	d=$$!; \
	wait $$ab; wait $$c; wait $$d; \
	cat build/signoff_logs/reva_revb.log build/signoff_logs/reva.log build/signoff_logs/revb.log \
	  build/signoff_logs/revc_build.log build/signoff_logs/revc.log build/signoff_logs/revc1.log \
	  build/signoff_logs/revd.log; \
	for chain in ab c c1 d; do test ! -e build/signoff_logs/failed_$$chain || status=1; done; \
	rm -f build/signoff_logs/failed_* build/signoff_logs/revb_final_done build/signoff_logs/revc1_final_done; \
	exit $$status

signoff-reva: $(BUILD)/final/psd_engine.def
	status=0; \
	signoff run signoff/psd_engine.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rtl-proof-reva || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final CLOCK_SPEF_DIR=$(SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory clock-margin CLOCK_SPEF_DIR=$(SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory scan-shift PLACED_ODB=$(BUILD)/final/psd_engine.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

signoff-revb: revb-final
	status=0; \
	signoff run signoff/psd_engine_revb.toml --out $(REVB_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rtl-proof-revb || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(MAKE) --no-print-directory revb-clock-report CLOCK_SPEF_DIR=$(REVB_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory clock-margin CLOCK_MARGIN_LEVEL=revb CLOCK_SPEF_DIR=$(REVB_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory revb-reset-x || status=1; \
	$(MAKE) --no-print-directory revb-scan-shift || status=1; \
	$(MAKE) --no-print-directory revb-check-floorplan || status=1; \
	exit $$status

# CLOCK LOAD MARGIN
# The load that one leaf net can take before its latest sink reaches the 3.5 ns insertion limit, at the
# slow corner with the sign-off run's SPEF: for the leaf net with the latest sink, and for the leaf net
# that clocks the ECO's new flops. CLOCK_MARGIN_ALL_LEAVES=1 adds every leaf net, by the load it can take
# beyond its extracted wire, with the spare flops on it.
CLOCK_MARGIN_LEVEL ?= reva
CLOCK_MARGIN_ALL_LEAVES ?= 0
CLOCK_MARGIN_DEF_reva := $(BUILD)/final/psd_engine.def
CLOCK_MARGIN_DEF_revb := $(REVB)/final/psd_engine.def
CLOCK_MARGIN_SDC_reva := constraints/func.sdc
CLOCK_MARGIN_SDC_revb := constraints/revb/func.sdc
CLOCK_MARGIN_DEF_revc := build/revc/final/psd_engine.def
CLOCK_MARGIN_SDC_revc := constraints/revb/func.sdc
CLOCK_MARGIN_DEF_revd := build/revd/final/psd_engine.def
CLOCK_MARGIN_SDC_revd := constraints/revd/func.sdc
CLOCK_MARGIN_OUT = build/clock_margin/$(CLOCK_MARGIN_LEVEL).txt

.PHONY: clock-margin
clock-margin: $(CLOCK_MARGIN_DEF_$(CLOCK_MARGIN_LEVEL)) scripts/clock_load_margin.tcl
	test -n "$(CLOCK_SPEF_DIR)"
	mkdir -p $(dir $(CLOCK_MARGIN_OUT))
	rm -f $(CLOCK_MARGIN_OUT)
	CLOCK_DEF=$< CLOCK_SDC=$(CLOCK_MARGIN_SDC_$(CLOCK_MARGIN_LEVEL)) CLOCK_OUT=$(CLOCK_MARGIN_OUT) \
	  CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(CORNER_slow).spef CLOCK_CORNER=slow CLOCK_LIMIT=3.5 \
	  CLOCK_ALL_LEAVES=$(CLOCK_MARGIN_ALL_LEAVES) \
	  CLOCK_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_slow).lib $(SRAM_LIB)" \
	  CLOCK_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" CLOCK_REGISTERS=u_drive_port.request_d2 \
	  openroad -threads 4 -exit scripts/clock_load_margin.tcl > $(CLOCK_MARGIN_OUT).log 2>&1 \
	  || (tail -20 $(CLOCK_MARGIN_OUT).log; exit 1)
	grep -q "^end" $(CLOCK_MARGIN_OUT)
	cat $(CLOCK_MARGIN_OUT)

# CONTINUOUS INTEGRATION
# The checks that run at every landing. The sign-off command's function groups, coverage included since
# RTL freeze, need only the sources. The flow runs through placement, and the synthesized and the placed
# netlist are proved against the RTL.
CI_DIR := build/ci

.PHONY: model-check function ci
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/gen_extra_cases.py --check

function:
	signoff run signoff/psd_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The reply buffer's credit bound, which makes the one surviving rev A mutant harmless, by induction.
.PHONY: formal
formal:
	tb/formal/readback_credit.sh build/formal/readback_credit

# A run count that START or ABORT does not clear changes neither the clamp abort nor the drive word of
# rev B's drive port, so no bench can catch that fault. This proves it, and that a wrong abort fails.
.PHONY: revb-formal
revb-formal: $(REVB_SRC)/patched
	tb/formal/revb_run_clear.sh $(REVB_SRC)/rtl/drive_port.sv build/formal/revb_run_clear

# Rev B's model checks itself and its cases in the patched copy.
.PHONY: revb-model-check
revb-model-check: $(REVB_SRC)/patched
	cd $(REVB_SRC) && python3 model/test_model.py
	cd $(REVB_SRC) && python3 model/gen_cases.py --check

# Rev B's function groups run on the patched copy of the sources.
.PHONY: revb-function
revb-function: $(REVB_SRC)/patched
	signoff run signoff/psd_engine_revb.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/revb_function

# The function groups of the frozen levels, rev A to rev C1, run the bench alone in CI. Their RTL, patches and
# bench no longer change, so their coverage and mutants stay as make signoff records them at each release,
# and only rev D, the level under work, runs coverage and mutants at every landing. Rev A, rev B, rev C's
# bench, rev C's other checks, rev C1, rev D's function groups and rev D's other checks are seven lists that
# run side by side, each in its order, since a later check of a list reads what an earlier one built. The
# sources and views that more than one list reads are made first. Rev D's function groups take longest,
# most of it the simulator's build of the bench. Rev C's unit proofs run against time limits, so they run in
# make signoff alone, where no other list loads the machine.
FROZEN_GROUPS := lock,design,bench

.PHONY: frozen-function frozen-revb-function frozen-revc-function frozen-revc1-function
frozen-function:
	signoff run signoff/psd_engine.toml --only $(FROZEN_GROUPS) --out $(CI_DIR)/function

frozen-revb-function: $(REVB_SRC)/patched
	signoff run signoff/psd_engine_revb.toml --only $(FROZEN_GROUPS) --out $(CI_DIR)/revb_function

frozen-revc-function: build/revc/src/patched
	signoff run signoff/psd_engine_revc.toml --only $(FROZEN_GROUPS) --out $(CI_DIR)/revc_function

frozen-revc1-function: build/revc1/src/patched
	signoff run signoff/psd_engine_revc1.toml --only $(FROZEN_GROUPS) --out $(CI_DIR)/revc1_function

CI_LISTS := first revb function checks revc1 revd revdchecks
CI_LIST_first := model-check formal frozen-function reset-x place check-floorplan early-place equiv rtl-proof-reva-synth \
  scan-shift
CI_LIST_revb := revb-model-check revb-formal frozen-revb-function revb-reset-x
CI_LIST_function := frozen-revc-function
CI_LIST_revc1 := revc1-model-check frozen-revc1-function
CI_LIST_revd := revd-function
CI_LIST_revdchecks := revd-link-proof revd-readback-select-proof revd-extra-bench revd-gate-activity revd-reset-x revd-check-floorplan-placed revd-early-place revd-equiv
CI_LIST_checks := revc-wrapper-proof revc-unit-proof-common-state revc-unit-proof-invariant revc-gate-activity revc-reset-x revc-check-floorplan-placed \
  revc-early-place revc-equiv

.PHONY: ci $(addprefix ci-,$(CI_LISTS))
ci: $(REVB_SRC)/patched build/revc/src/patched build/revc1/src/patched build/revd/src/patched $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(CI_DIR)
	status=0; \
	for list in $(CI_LISTS); do \
	  $(MAKE) -k --no-print-directory ci-$$list > $(CI_DIR)/$$list.log 2>&1 & \
	  eval pid_$$list=$$!; \
	done; \
	for list in $(CI_LISTS); do \
	  eval wait \$$pid_$$list || { echo "ci: the $$list list failed"; status=1; }; \
	  echo "CI LIST $$list"; cat $(CI_DIR)/$$list.log; \
	done; \
	exit $$status

ci-first: $(CI_LIST_first)
ci-revb: $(CI_LIST_revb)
ci-function: $(CI_LIST_function)
ci-checks: $(CI_LIST_checks)
ci-revc1: $(CI_LIST_revc1)
ci-revd: $(CI_LIST_revd)
ci-revdchecks: $(CI_LIST_revdchecks)

# REV C
include flow/revc.mk
include flow/revc1.mk
include scripts/revc_checks.mk
include scripts/revc1_checks.mk
include flow/revd.mk
include scripts/revd_checks.mk
include scripts/revd_link_proof.mk
include scripts/revc_unit_proof.mk
