# REV C1
# Rev C1 is a metal-only change of rev C's final database: the drive clamp at three quarters of full scale
# and revision code 1. Its sources are rev C's patched copy with the patches of eco/revc1 applied on top.
REVC1 := build/revc1
REVC1_SRC := $(REVC1)/src
REVC1_PATCHES := $(sort $(wildcard eco/revc1/*.patch))
REVC1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/revc1/design.json"))["files"]))')
REVC1_SYNTH := $(REVC1)/synth/psd_engine.v

$(STAMPS)/revc1_src.sha256: $(ECO_PATCHES) $(REVC_PATCHES) $(REVC1_PATCHES) $(RTL_FILES) tb/psd_engine_tb.sv \
  tb/reset_x_tb.sv $(wildcard model/*.py) $(wildcard tests/cases/revb/*) $(wildcard tests/cases/revc1/*) FORCE

$(REVC1_SRC)/patched: $(STAMPS)/revc1_src.sha256
	rm -rf $(REVC1_SRC)
	mkdir -p $(REVC1_SRC)
	cp -r rtl tb model tests $(REVC1_SRC)/
	for patch in $(ECO_PATCHES) $(REVC_PATCHES) $(REVC1_PATCHES); do patch -s -p1 -d $(REVC1_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: revc1-src revc1-synth revc1-function
revc1-src: $(REVC1_SRC)/patched

revc1-synth: $(REVC1_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVC1)/synth RTL_FILES="$(REVC1_RTL_FILES)"

revc1-function: $(REVC1_SRC)/patched
	signoff run signoff/psd_engine_revc1.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/revc1_function

# Rev C1's model checks itself and its cases in the patched copy.
.PHONY: revc1-model-check
revc1-model-check: $(REVC1_SRC)/patched
	cd $(REVC1_SRC) && python3 model/test_model.py
	cd $(REVC1_SRC) && python3 model/gen_cases.py --check

# METAL CHANGE
# The change starts from rev C's final database. The comparison of rev C1's synthesized netlist with rev C's
# final netlist gives the edits (flow/revc1/eco_cone.py), the layout script makes them and unwires every
# net whose pins change, the scratch session routes those nets on met1 to met3 with all else held, and
# their wiring is spliced into the changed DEF. The GDS is merged as rev B's is.
REVC1_ECO := $(REVC1)/eco
REVC1_FINAL := $(REVC1)/final
REVC1_RESULTS := $(REVC)/orfs/results/sky130hd/psd_engine/revc1
REVC1_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
REVC1_LEFS := $(abspath $(PLATFORM_LEFS) $(SRAM_LEF))

$(STAMPS)/revc1_cone.sha256: flow/revc1/eco_cone.py $(REVC1_SYNTH) $(REVC_FINAL)/psd_engine.def FORCE
$(STAMPS)/revc1_edit.sha256: flow/revc1/metal_edit.tcl FORCE
$(STAMPS)/revc1_route.sha256: flow/revc1/metal_route.tcl flow/revc1/metal_splice.py tools/tools.mk FORCE
$(STAMPS)/revc1_final.sha256: flow/gds_pins.py flow/revc1/change_report.py FORCE

$(REVC1_ECO)/edits.txt: $(STAMPS)/revc1_cone.sha256
	mkdir -p $(@D)
	python3 flow/revc1/eco_cone.py --liberty $(REVC1_LIBERTY) --base $(REVC_FINAL)/psd_engine.v \
	  --target $(REVC1_SYNTH) --def $(REVC_FINAL)/psd_engine.def --out $(@D)/plan.json --edits $@.new \
	  > $(@D)/cone.log 2>&1 || (tail -20 $(@D)/cone.log; exit 1)
	mv $@.new $@
	grep "^eco_cone" $(@D)/cone.log

$(REVC1_ECO)/changed.def: $(REVC1_ECO)/edits.txt $(STAMPS)/revc1_edit.sha256
	METAL_LEFS="$(REVC1_LEFS)" METAL_START_DEF=$(REVC_FINAL)/psd_engine.def METAL_EDITS=$< \
	  METAL_NETS=$(@D)/nets.txt METAL_CHANGED_DEF=$@.new METAL_NETLIST=$(@D)/psd_engine.v \
	  $(OPENROAD_EXE) -threads 4 -exit flow/revc1/metal_edit.tcl > $(@D)/edit.log 2>&1 || (tail -20 $(@D)/edit.log; exit 1)
	mv $@.new $@
	grep "FLW-0946" $(@D)/edit.log

$(REVC1_ECO)/psd_engine.def: $(REVC1_ECO)/changed.def $(STAMPS)/revc1_route.sha256
	METAL_LEFS="$(REVC1_LEFS)" METAL_DEF=$< METAL_NETS=$(@D)/nets.txt METAL_OUT_DIR=$(abspath $(@D)/route) \
	  $(OPENROAD_EXE) -threads 4 -exit flow/revc1/metal_route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	python3 flow/revc1/metal_splice.py --start $(REVC_FINAL)/psd_engine.def --changed $< --routed $(@D)/route/routed.def \
	  --nets $(@D)/nets.txt --tech-lef $(word 1,$(PLATFORM_LEFS)) --out $@ > $(@D)/splice.log 2>&1 \
	  || (tail -20 $(@D)/splice.log; exit 1)
	tail -3 $(@D)/splice.log

$(REVC1_FINAL)/psd_engine.def: $(REVC1_ECO)/psd_engine.def $(STAMPS)/revc1_final.sha256 $(BUILD)/platform/sky130hd.lyt
	mkdir -p $(@D) $(REVC1_RESULTS) $(REVC)/orfs/logs/sky130hd/psd_engine/revc1
	cp $< $(REVC1_RESULTS)/6_final.def
	$(REVC_ORFS) FLOW_VARIANT=revc1 do-gds KLAYOUT_TECH_FILE=$(abspath $(BUILD)/platform/sky130hd.lyt)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_gds=$(REVC1_RESULTS)/6_final.gds \
	  -rd out_gds=$(@D)/psd_engine.gds -r flow/gds_pins.py > $(@D)/gds_pins.log 2>&1 \
	  || (cat $(@D)/gds_pins.log; exit 1)
	cp $(REVC1_ECO)/psd_engine.v $(REVC_FINAL)/scan_chains.txt $(@D)/
	DEF_FILE=$< ODB_FILE=$(@D)/psd_engine.odb METAL_LEFS="$(REVC1_LEFS)" $(OPENROAD_EXE) -exit flow/revc1/write_db.tcl \
	  > $(@D)/write_db.log 2>&1 || (tail -20 $(@D)/write_db.log; exit 1)
	python3 flow/revc1/change_report.py --plan $(REVC1_ECO)/plan.json --nets $(REVC1_ECO)/nets.txt \
	  --start $(REVC_FINAL)/psd_engine.def --final $< > $(@D)/change_report.txt
	cp $< $@

.PHONY: revc1-eco revc1-final
revc1-eco: $(REVC1_ECO)/psd_engine.def
revc1-final: revc1-synth $(REVC1_FINAL)/psd_engine.def

# PICTURE
# The changed nets of rev C1 highlighted over the window that holds them.
.PHONY: revc1-picture
revc1-picture: $(REVC1_FINAL)/psd_engine.def flow/revc1/picture.tcl
	TECH_LEF=$(word 1,$(PLATFORM_LEFS)) SC_LEF=$(word 2,$(PLATFORM_LEFS)) ADDITIONAL_LEFS=$(SRAM_LEF) \
	  PICTURE_DEF=$(REVC1_FINAL)/psd_engine.def PICTURE_NETS=$(REVC1_ECO)/nets.txt \
	  PICTURE_PNG=doc/layout_revc1_change.png PICTURE_PIXELS=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/revc1/picture.tcl > $(BUILD)/revc1_picture.log 2>&1 || (tail -5 $(BUILD)/revc1_picture.log; exit 1)
	test -s doc/layout_revc1_change.png
