# REV D
# Rev D is rev C1's function at 100 MHz, built anew from synthesis on rev C's floorplan and rev C1's pins.
# Its sources are rev C1's patched copy with the patches of eco/revd applied on top. With REVD_TRIAL=1 the
# same flow takes rev C1's sources unchanged into build/revd_trial, which is the trial that decided rev D's
# register stages.
REVD_TRIAL ?=
REVD ?= build/revd$(if $(REVD_TRIAL),_trial)
REVD_SRC := build/revd/src
REVD_PATCHES := $(sort $(wildcard eco/revd/*.patch))
REVD_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/revd/design.json"))["files"]))')
REVD_FLOW_RTL := $(if $(REVD_TRIAL),$(REVC1_RTL_FILES),$(REVD_RTL_FILES))
REVD_FLOW_SRC := $(if $(REVD_TRIAL),$(REVC1_SRC),$(REVD_SRC))/patched
REVD_SYNTH := $(REVD)/synth/psd_engine.v
REVD_FINAL := $(REVD)/final
REVD_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/revd/config.mk \
  REVD_DIR=$(REVD)
REVD_RESULTS := $(REVD)/orfs/results/sky130hd/psd_engine/base
REVD_REPORTS := $(REVD)/orfs/reports/sky130hd/psd_engine/base
REVD_STAMPS := $(REVD)/stamps

$(STAMPS)/revd_src.sha256: $(ECO_PATCHES) $(REVC_PATCHES) $(REVC1_PATCHES) $(REVD_PATCHES) $(RTL_FILES) \
  tb/psd_engine_tb.sv tb/reset_x_tb.sv $(wildcard model/*.py) $(wildcard tests/cases/revb/*) \
  $(wildcard tests/cases/revc1/*) FORCE

$(REVD_SRC)/patched: $(STAMPS)/revd_src.sha256
	rm -rf $(REVD_SRC)
	mkdir -p $(REVD_SRC)
	cp -r rtl tb model tests $(REVD_SRC)/
	for patch in $(ECO_PATCHES) $(REVC_PATCHES) $(REVC1_PATCHES) $(REVD_PATCHES); do \
	  patch -s -p1 -d $(REVD_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# Rev D's synthesis constraints source rev D's flow SDC, which the stamp of synthesis's inputs adds.
$(REVD)/synth/inputs.sha256: constraints/revd/flow.sdc

.PHONY: revd-src revd-synth
revd-src: $(REVD_SRC)/patched

revd-synth: $(REVD_FLOW_SRC)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVD)/synth RTL_FILES="$(REVD_FLOW_RTL)" \
	  SYNTH_SDC=constraints/revd/synth.sdc

# FLOW
# The stages are rev C's, each saved as a database and a DEF. A stage runs again when the content of its
# inputs changes.
REVD_FLOORPLAN_INPUTS := $(REVD_RESULTS)/1_2_yosys.v $(REVD_RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF) \
  flow/config.mk flow/revc/config.mk flow/revd/config.mk flow/macros.mk flow/floorplan.tcl flow/pins.tcl \
  flow/revc/pins.tcl flow/pdn.tcl flow/pdn_feeds.tcl flow/scan_replace.tcl flow/revc/revision_code.tcl \
  flow/revc/scan_replace.tcl
REVD_PLACE_INPUTS := flow/place_first.tcl flow/scan_stitch.tcl flow/tie_padding.tcl flow/place_report.tcl \
  flow/revc/spares.tcl
REVD_CTS_INPUTS := flow/tie_padding.tcl flow/revc/cts.tcl
REVD_GRT_INPUTS := flow/global_route.tcl flow/tie_padding.tcl flow/antennas.tcl flow/revc/antennas.tcl
REVD_ROUTE_INPUTS := flow/config.mk flow/revc/config.mk flow/revd/config.mk
REVD_ECO_SCRIPT := flow/$(if $(REVD_TRIAL),revc,revd)/eco.tcl
REVD_ECO_INPUTS := $(REVD_ECO_SCRIPT) flow/tie_padding.tcl flow/global_route.tcl
REVD_FINAL_INPUTS := flow/config.mk flow/revc/config.mk flow/revd/config.mk flow/gds_pins.py

$(REVD_STAMPS)/floorplan.sha256: $(REVD_FLOORPLAN_INPUTS) FORCE
$(REVD_STAMPS)/place.sha256: $(REVD_PLACE_INPUTS) FORCE
$(REVD_STAMPS)/cts.sha256: $(REVD_CTS_INPUTS) FORCE
$(REVD_STAMPS)/grt.sha256: $(REVD_GRT_INPUTS) FORCE
$(REVD_STAMPS)/route.sha256: $(REVD_ROUTE_INPUTS) FORCE
$(REVD_STAMPS)/eco.sha256: $(REVD_ECO_INPUTS) FORCE
$(REVD_STAMPS)/final.sha256: $(REVD_FINAL_INPUTS) FORCE
$(REVD_STAMPS)/%.sha256:
	mkdir -p $(@D)
	new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVD_RESULTS)/1_2_yosys.v: $(REVD_SYNTH)
	mkdir -p $(@D)
	cp $< $@

$(REVD_RESULTS)/1_2_yosys.sdc: constraints/revd/flow.sdc
	mkdir -p $(@D)
	cp $< $@

$(REVD)/floorplan/psd_engine.def: $(REVD_STAMPS)/floorplan.sha256
	mkdir -p $(@D)
	$(REVD_ORFS) do-1_synth
	$(REVD_ORFS) do-floorplan
	cp $(REVD_RESULTS)/2_floorplan.odb $(@D)/psd_engine.odb
	$(call WRITE_DEF,$(REVD_RESULTS)/2_floorplan.odb,$@)

$(REVD)/place/psd_engine.def: $(REVD)/floorplan/psd_engine.def $(REVD_STAMPS)/place.sha256
	mkdir -p $(@D)
	$(REVD_ORFS) do-place
	cp $(REVD_RESULTS)/3_place.odb $(@D)/psd_engine.odb
	cp $(REVD_REPORTS)/place_*.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVD)/cts/psd_engine.def: $(REVD)/place/psd_engine.def $(REVD_STAMPS)/cts.sha256
	mkdir -p $(@D)
	$(REVD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revc/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(REVD_ORFS) do-4_cts
	cp $(REVD_RESULTS)/4_cts.odb $(@D)/psd_engine.odb
	cp $(REVD_REPORTS)/cts_*.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVD)/grt/psd_engine.def: $(REVD)/cts/psd_engine.def $(REVD_STAMPS)/grt.sha256
	mkdir -p $(@D)
	$(REVD_ORFS) do-5_1_grt
	cp $(REVD_RESULTS)/5_1_grt.odb $(@D)/psd_engine.odb
	cp $(REVD_REPORTS)/grt_antennas.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVD)/route/psd_engine.def: $(REVD)/grt/psd_engine.def $(REVD_STAMPS)/route.sha256
	mkdir -p $(@D)
	$(REVD_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(REVD_RESULTS)/5_route.odb $(@D)/psd_engine.odb
	cp $(REVD_REPORTS)/5_route_drc.rpt $(REVD_REPORTS)/drt_antennas.log $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

# CLOCK ECO
# Rev D's clock ECO on the routed database moves the clock mux beside the root cell of the tree, judged at
# sign-off's slow-corner extraction (flow/revd/eco.tcl). The trial keeps rev C's clock ECO, which sizes the
# cells that drive the latest sinks, so that it repeats as recorded. The result stands in for the routed
# database of the finishing steps.
REVD_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(REVD)/eco/psd_engine.def: $(REVD)/route/psd_engine.def $(REVD_STAMPS)/eco.sha256 $(REVD_RCX_RULES)
	mkdir -p $(@D)
	cp $(REVD)/route/psd_engine.odb $(REVD_RESULTS)/5_route.odb
	REVD_RCX_RULES=$(REVD_RCX_RULES) $(REVD_ORFS) run RUN_SCRIPT=$(CURDIR)/$(REVD_ECO_SCRIPT) \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_OUT_DIR=$(abspath $(@D))
	grep "FLW-08[78][0-9]" $(REVD)/orfs/logs/sky130hd/psd_engine/base/5_4_eco.log
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVD)/final/psd_engine.def: $(REVD)/eco/psd_engine.def $(REVD_STAMPS)/final.sha256 \
    $(BUILD)/platform/sky130hd.lyt $(BUILD)/platform/fill.json
	mkdir -p $(@D)
	cp $(REVD)/eco/psd_engine.odb $(REVD_RESULTS)/5_route.odb
	$(REVD_ORFS) do-finish FILL_CONFIG=$(abspath $(BUILD)/platform/fill.json)
	$(REVD_ORFS) do-gds KLAYOUT_TECH_FILE=$(abspath $(BUILD)/platform/sky130hd.lyt)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$(REVD_RESULTS)/6_final.gds \
	  -rd out_gds=$(@D)/psd_engine.gds -r flow/gds_pins.py > $(@D)/gds_pins.log 2>&1 \
	  || (cat $(@D)/gds_pins.log; exit 1)
	cp $(REVD_RESULTS)/6_final.odb $(@D)/psd_engine.odb
	cp $(REVD_RESULTS)/6_final.v $(@D)/psd_engine.v
	cp $(REVD_RESULTS)/scan_chains.txt $(@D)/
	cp $(REVD_RESULTS)/6_final.def $@

.PHONY: revd-floorplan revd-place revd-cts revd-global-route revd-route revd-eco revd-final
revd-floorplan: $(REVD)/floorplan/psd_engine.def
revd-place: $(REVD)/place/psd_engine.def
	cat $(REVD)/place/place_summary.rpt
revd-cts: $(REVD)/cts/psd_engine.def
	cat $(REVD)/cts/cts_summary.rpt
revd-global-route: $(REVD)/grt/psd_engine.def
revd-route: $(REVD)/route/psd_engine.def
revd-eco: $(REVD)/eco/psd_engine.def
revd-final: revd-synth $(REVD)/final/psd_engine.def

# UNIT TIMING
# The late slack of every endpoint at the slow corner with propagated clocks and placement estimates,
# grouped by unit, with the worst path of each unit and the clock gate enables apart. The first session
# finds each unit's worst endpoint and the second reports its path.
REVD_TIMING_STAGE ?= cts
REVD_TIMING_DIR = $(REVD)/timing_$(REVD_TIMING_STAGE)
REVD_TIMING = TIMING_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" \
  TIMING_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_slow).lib $(SRAM_LIB)" \
  TIMING_DEF=$(REVD)/$(REVD_TIMING_STAGE)/psd_engine.def TIMING_SDC=constraints/revd/func.sdc \
  TIMING_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl TIMING_TREE=$(if $(filter floorplan place,$(REVD_TIMING_STAGE)),0,1) \
  TIMING_OUT=$(REVD_TIMING_DIR)/endpoints.txt TIMING_PATHS=$(REVD_TIMING_DIR)/worst.txt \
  TIMING_JSON_DIR=$(REVD_TIMING_DIR)/json openroad -threads 4 -exit scripts/unit_timing.tcl

.PHONY: revd-unit-timing
revd-unit-timing: $(REVD)/$(REVD_TIMING_STAGE)/psd_engine.def scripts/unit_timing.tcl scripts/unit_timing.py
	rm -rf $(REVD_TIMING_DIR)
	mkdir -p $(REVD_TIMING_DIR)/json
	$(REVD_TIMING) > $(REVD_TIMING_DIR)/endpoints.log 2>&1 || (tail -20 $(REVD_TIMING_DIR)/endpoints.log; exit 1)
	python3 scripts/unit_timing.py --endpoints $(REVD_TIMING_DIR)/endpoints.txt --write-worst $(REVD_TIMING_DIR)/worst.txt
	$(REVD_TIMING) > $(REVD_TIMING_DIR)/paths.log 2>&1 || (tail -20 $(REVD_TIMING_DIR)/paths.log; exit 1)
	python3 scripts/unit_timing.py --endpoints $(REVD_TIMING_DIR)/endpoints.txt --json-dir $(REVD_TIMING_DIR)/json \
	  > $(REVD_TIMING_DIR)/units.txt
	cat $(REVD_TIMING_DIR)/units.txt

# PICTURE
# Rev D's final routed layout, committed as doc/layout_revd.png, with the script of the README's first picture.
.PHONY: revd-picture
revd-picture: $(REVD_FINAL)/psd_engine.def flow/picture.tcl
	TECH_LEF=$(word 1,$(PLATFORM_LEFS)) SC_LEF=$(word 2,$(PLATFORM_LEFS)) ADDITIONAL_LEFS=$(SRAM_LEF) \
	  PICTURE_DEF=$(REVD_FINAL)/psd_engine.def PICTURE_PNG=doc/layout_revd.png PICTURE_PIXELS=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(REVD)/picture.log 2>&1
	test -s doc/layout_revd.png
