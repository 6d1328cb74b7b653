BUILD := build/psd_engine
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/psd_engine/base
ORFS_REPORTS := $(BUILD)/orfs/reports/sky130hd/psd_engine/base
PLACED_ODB := $(BUILD)/place/psd_engine.odb

include flow/macros.mk
include tools/tools.mk

PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
FLOW_CONFIG := flow/config.mk flow/macros.mk
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_feeds.tcl \
  flow/scan_replace.tcl
PLACE_SCRIPTS := flow/place_first.tcl flow/scan_stitch.tcl flow/tie_padding.tcl \
  flow/place_report.tcl

# FLOW
# The flow starts from the synthesized netlist and the flow SDC, copied in as
# its own synthesis results, so that it never synthesizes again.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
ORFS_KEEP := -o $(abspath $(ORFS_RESULTS)/1_2_yosys.v) -o $(abspath $(ORFS_RESULTS)/1_2_yosys.sdc)
WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(ORFS_RESULTS)/1_2_yosys.sdc: constraints/flow.sdc
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/floorplan/psd_engine.def: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc \
    $(SRAM_LIB) $(SRAM_LEF) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(@D)
	$(ORFS) $(ORFS_KEEP) $(abspath $(ORFS_RESULTS)/1_synth.odb)
	$(ORFS) do-floorplan
	$(call WRITE_DEF,$(ORFS_RESULTS)/2_floorplan.odb,$@)

$(BUILD)/place/psd_engine.def: $(BUILD)/floorplan/psd_engine.def $(PLACE_SCRIPTS)
	mkdir -p $(@D)
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(PLACED_ODB)
	cp $(ORFS_REPORTS)/place_*.rpt $(@D)/
	$(call WRITE_DEF,$(PLACED_ODB),$@)

$(BUILD)/cts/psd_engine.def: $(BUILD)/place/psd_engine.def flow/tie_padding.tcl flow/cts_repair.tcl
	mkdir -p $(@D)
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(@D)/psd_engine.odb
	cp $(ORFS_REPORTS)/cts_*.rpt $(@D)/
	$(call WRITE_DEF,$(@D)/psd_engine.odb,$@)

$(BUILD)/place/congestion.rpt: $(BUILD)/place/psd_engine.def flow/congestion.tcl flow/global_route.tcl
	PLACED_ODB=$(PLACED_ODB) CONGESTION_REPORT=$@ $(OPENROAD_EXE) -threads 8 -exit flow/congestion.tcl \
	  > $(@D)/congestion.log 2>&1 || (tail -20 $(@D)/congestion.log; exit 1)

$(BUILD)/place/psd_engine.png: $(BUILD)/place/psd_engine.def flow/picture.tcl
	TECH_LEF=$(word 1,$(PLATFORM_LEFS)) SC_LEF=$(word 2,$(PLATFORM_LEFS)) ADDITIONAL_LEFS=$(SRAM_LEF) \
	  PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $@.log 2>&1
	test -s $@

.PHONY: floorplan place cts check-floorplan early-place
floorplan: $(BUILD)/floorplan/psd_engine.def

place: $(BUILD)/place/psd_engine.def $(BUILD)/place/congestion.rpt $(BUILD)/place/psd_engine.png
	cat $(BUILD)/place/place_summary.rpt

cts: $(BUILD)/cts/psd_engine.def
	cat $(BUILD)/cts/cts_summary.rpt

check-floorplan: $(BUILD)/place/psd_engine.def
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(BUILD)/floorplan/psd_engine.def \
	  --placed $< --lef $(PLATFORM_LEFS) $(SRAM_LEF)

early-place: $(BUILD)/place/psd_engine.def
	signoff run signoff/psd_engine.toml --early $< --out build/signoff_early_place
