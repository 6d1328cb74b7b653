# REV C
# Rev C is rev B's function with gated SRAM ports and register banks, built anew from synthesis on rev B's
# floorplan and pins. Its sources are rev B's patched copy with the patches of eco/revc applied on top, so
# rev A and rev B build from the checkout exactly as released.
REVC := build/revc
REVC_SRC := $(REVC)/src
REVC_PATCHES := $(sort $(wildcard eco/revc/*.patch))
# Rev C's file list is rev A's with the revision code's wrapper ahead of the top.
REVC_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/revc/design.json"))["files"]))')
REVC_SYNTH := $(REVC)/synth/psd_engine.v
REVC_FINAL := $(REVC)/final
REVC_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/revc/config.mk
REVC_RESULTS := $(REVC)/orfs/results/sky130hd/psd_engine/base
REVC_REPORTS := $(REVC)/orfs/reports/sky130hd/psd_engine/base
REVC_STAMPS := $(REVC)/stamps

$(STAMPS)/revc_src.sha256: $(ECO_PATCHES) $(REVC_PATCHES) $(RTL_FILES) tb/psd_engine_tb.sv tb/reset_x_tb.sv \
  $(wildcard model/*.py) $(wildcard tests/cases/revb/*) FORCE

$(REVC_SRC)/patched: $(STAMPS)/revc_src.sha256
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r rtl tb model tests $(REVC_SRC)/
	for patch in $(ECO_PATCHES) $(REVC_PATCHES); do patch -s -p1 -d $(REVC_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: revc-src revc-synth
revc-src: $(REVC_SRC)/patched

revc-synth: $(REVC_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVC)/synth RTL_FILES="$(REVC_RTL_FILES)"

# FLOW
# The stages are those of rev A, each saved as a database and a DEF, with rev C's own configuration. A stage
# runs again when the content of its inputs changes.
REVC_FLOORPLAN_INPUTS := $(REVC_RESULTS)/1_2_yosys.v $(REVC_RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF) \
  flow/config.mk flow/revc/config.mk flow/macros.mk flow/floorplan.tcl flow/pins.tcl flow/revc/pins.tcl \
  flow/pdn.tcl flow/pdn_feeds.tcl flow/scan_replace.tcl flow/revc/revision_code.tcl flow/revc/scan_replace.tcl
REVC_PLACE_INPUTS := flow/place_first.tcl flow/scan_stitch.tcl flow/tie_padding.tcl flow/place_report.tcl \
  flow/revc/spares.tcl
REVC_CTS_INPUTS := flow/tie_padding.tcl flow/revc/cts.tcl
REVC_GRT_INPUTS := flow/global_route.tcl flow/tie_padding.tcl flow/antennas.tcl flow/revc/antennas.tcl
REVC_ROUTE_INPUTS := flow/config.mk flow/revc/config.mk
REVC_ECO_INPUTS := flow/revc/eco.tcl flow/tie_padding.tcl flow/global_route.tcl
REVC_FINAL_INPUTS := flow/config.mk flow/revc/config.mk flow/gds_pins.py

$(REVC_STAMPS)/floorplan.sha256: $(REVC_FLOORPLAN_INPUTS) FORCE
$(REVC_STAMPS)/place.sha256: $(REVC_PLACE_INPUTS) FORCE
$(REVC_STAMPS)/cts.sha256: $(REVC_CTS_INPUTS) FORCE
$(REVC_STAMPS)/grt.sha256: $(REVC_GRT_INPUTS) FORCE
$(REVC_STAMPS)/route.sha256: $(REVC_ROUTE_INPUTS) FORCE
$(REVC_STAMPS)/eco.sha256: $(REVC_ECO_INPUTS) FORCE
$(REVC_STAMPS)/final.sha256: $(REVC_FINAL_INPUTS) FORCE
$(REVC_STAMPS)/%.sha256:
	mkdir -p $(@D)
	new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVC_RESULTS)/1_2_yosys.v: $(REVC_SYNTH)
	mkdir -p $(@D)
	cp $< $@

# Rev B's flow SDC sources rev A's beside it, which the copy names by its full path.
$(REVC_RESULTS)/1_2_yosys.sdc: constraints/revb/flow.sdc constraints/flow.sdc
	mkdir -p $(@D)
	sed 's|\[file join \[file dirname \[info script\]\] .. flow.sdc\]|$(CURDIR)/constraints/flow.sdc|' $< > $@.new
	grep -q '^source $(CURDIR)/constraints/flow.sdc$$' $@.new
	mv $@.new $@

$(REVC)/floorplan/psd_engine.def: $(REVC_STAMPS)/floorplan.sha256
	mkdir -p $(@D)
	$(REVC_ORFS) do-1_synth
	$(REVC_ORFS) do-floorplan
	cp $(REVC_RESULTS)/2_floorplan.odb $(@D)/psd_engine.odb
	$(call WRITE_DEF,$(REVC_RESULTS)/2_floorplan.odb,$@)

$(REVC)/place/psd_engine.def: $(REVC)/floorplan/psd_engine.def $(REVC_STAMPS)/place.sha256
	mkdir -p $(@D)
	$(REVC_ORFS) do-place
	cp $(REVC_RESULTS)/3_place.odb $(@D)/psd_engine.odb
	cp $(REVC_REPORTS)/place_*.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVC)/cts/psd_engine.def: $(REVC)/place/psd_engine.def $(REVC_STAMPS)/cts.sha256
	mkdir -p $(@D)
	$(REVC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revc/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(REVC_ORFS) do-4_cts
	cp $(REVC_RESULTS)/4_cts.odb $(@D)/psd_engine.odb
	cp $(REVC_REPORTS)/cts_*.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVC)/grt/psd_engine.def: $(REVC)/cts/psd_engine.def $(REVC_STAMPS)/grt.sha256
	mkdir -p $(@D)
	$(REVC_ORFS) do-5_1_grt
	cp $(REVC_RESULTS)/5_1_grt.odb $(@D)/psd_engine.odb
	cp $(REVC_REPORTS)/grt_antennas.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVC)/route/psd_engine.def: $(REVC)/grt/psd_engine.def $(REVC_STAMPS)/route.sha256
	mkdir -p $(@D)
	$(REVC_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(REVC_RESULTS)/5_route.odb $(@D)/psd_engine.odb
	cp $(REVC_REPORTS)/5_route_drc.rpt $(REVC_REPORTS)/drt_antennas.log $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

# CLOCK ECO
# The last clock sinks over the insertion limit are mended on the routed database by sizing the cells that
# drive them (flow/revc/eco.tcl). The stage starts from the routed database each time, and its result
# stands in for the routed database of the finishing steps.
$(REVC)/eco/psd_engine.def: $(REVC)/route/psd_engine.def $(REVC_STAMPS)/eco.sha256
	mkdir -p $(@D)
	cp $(REVC)/route/psd_engine.odb $(REVC_RESULTS)/5_route.odb
	$(REVC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revc/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_OUT_DIR=$(abspath $(@D))
	grep "FLW-087[136]" $(REVC)/orfs/logs/sky130hd/psd_engine/base/5_4_eco.log
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(REVC)/final/psd_engine.def: $(REVC)/eco/psd_engine.def $(REVC_STAMPS)/final.sha256 \
    $(BUILD)/platform/sky130hd.lyt $(BUILD)/platform/fill.json
	mkdir -p $(@D)
	cp $(REVC)/eco/psd_engine.odb $(REVC_RESULTS)/5_route.odb
	$(REVC_ORFS) do-finish FILL_CONFIG=$(abspath $(BUILD)/platform/fill.json)
	$(REVC_ORFS) do-gds KLAYOUT_TECH_FILE=$(abspath $(BUILD)/platform/sky130hd.lyt)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$(REVC_RESULTS)/6_final.gds \
	  -rd out_gds=$(@D)/psd_engine.gds -r flow/gds_pins.py > $(@D)/gds_pins.log 2>&1 \
	  || (cat $(@D)/gds_pins.log; exit 1)
	cp $(REVC_RESULTS)/6_final.odb $(@D)/psd_engine.odb
	cp $(REVC_RESULTS)/6_final.v $(@D)/psd_engine.v
	cp $(REVC_RESULTS)/scan_chains.txt $(@D)/
	cp $(REVC_RESULTS)/6_final.def $@

.PHONY: revc-floorplan revc-place revc-cts revc-global-route revc-route revc-eco revc-final
revc-floorplan: $(REVC)/floorplan/psd_engine.def
revc-place: $(REVC)/place/psd_engine.def
	cat $(REVC)/place/place_summary.rpt
revc-cts: $(REVC)/cts/psd_engine.def
	cat $(REVC)/cts/cts_summary.rpt
revc-global-route: $(REVC)/grt/psd_engine.def
revc-route: $(REVC)/route/psd_engine.def
revc-eco: $(REVC)/eco/psd_engine.def
revc-final: revc-synth $(REVC)/final/psd_engine.def

# CLOCK REPORT
# Insertion and skew over every register and SRAM clock pin, gated or not, in rev C's final layout with
# rev B's functional constraints. REVC_CLOCK_DEF names an earlier stage's DEF to judge the tree before
# routing, and CLOCK_SPEF_DIR the sign-off run's parasitics, as for rev A.
REVC_CLOCK_DEF ?= $(REVC_FINAL)/psd_engine.def
REVC_CLOCK_DIR := $(CHECKS_DIR)/revc_clock

$(REVC_CLOCK_DIR)/%.txt: scripts/clock_report.tcl constraints/revb/func.sdc FORCE
	mkdir -p $(@D)
	rm -f $@
	CLOCK_CORNER=$* CLOCK_DEF=$(REVC_CLOCK_DEF) CLOCK_SDC=constraints/revb/func.sdc CLOCK_OUT=$@.new \
	  CLOCK_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_$*).lib $(SRAM_LIB)" \
	  CLOCK_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" CLOCK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(CORNER_$*).spef) \
	  openroad -threads 4 -exit scripts/clock_report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.new $@

.PHONY: revc-clock-report
revc-clock-report: $(REVC_CLOCK_DIR)/slow.txt $(REVC_CLOCK_DIR)/typical.txt $(REVC_CLOCK_DIR)/fast.txt
	python3 scripts/clock_report.py $^
