# HAND-OFF VIEWS
# Each revision is handed over as the views of its own final database. The
# rules below are written once, in VIEWS_LEVEL_RULES, and made for each level
# with that level's variables.
VIEWS_LEVELS := reva revb revc revc1 revd
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
# Liberty file and library of each mode, before the corner
VIEWS_MODEL_func := psd_engine_
VIEWS_MODEL_shift := psd_engine_shift_
VIEWS_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_SRAM_LIB := $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
VIEWS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

# REV A
VIEWS_DIR_reva := $(BUILD)/views
VIEWS_RUN_reva := $(BUILD)/views_run
VIEWS_FINAL_reva := $(BUILD)/final
VIEWS_RTL_reva := rtl/psd_engine.sv
VIEWS_SDC_reva_func := constraints/func.sdc
VIEWS_SDC_reva_shift := constraints/shift.sdc
VIEWS_SOURCES_reva_func := constraints/func.sdc
VIEWS_SOURCES_reva_shift := constraints/shift.sdc
VIEWS_LIMITS_reva := signoff/psd_engine.limits.toml
VIEWS_SIGNOFF_reva ?= $(SIGNOFF_DIR)
VIEWS_PINS_reva :=

# REV B
# The func SDC of rev B sources rev A's and sets the rev B budgets after it,
# so VIEWS_SOURCES_revb_func lists both files in that order. Its pins are held
# to rev A's abstract: the drive pins must stand in the mirrored slots, and
# every other pin where rev A has it.
VIEWS_DIR_revb := build/revb/views
VIEWS_RUN_revb := build/revb/views_run
VIEWS_FINAL_revb := $(REVB_FINAL)
VIEWS_RTL_revb := $(REVB_SOURCES)/rtl/psd_engine.sv
VIEWS_SDC_revb_func := constraints/revb/func.sdc
VIEWS_SDC_revb_shift := constraints/shift.sdc
VIEWS_SOURCES_revb_func := constraints/func.sdc constraints/revb/func.sdc
VIEWS_SOURCES_revb_shift := constraints/shift.sdc
VIEWS_LIMITS_revb := signoff/psd_engine_revb.limits.toml
VIEWS_SIGNOFF_revb ?= $(REVB_SIGNOFF_DIR)
VIEWS_PINS_revb := --reference-lef $(VIEWS_DIR_reva)/psd_engine.lef --moved drv_strobe 'drv_data[*]'

# REV C
# Rev C's pins are held to rev B's abstract, every pin where rev B has it, since rev C is a drop-in for it.
VIEWS_DIR_revc := build/revc/views
VIEWS_RUN_revc := build/revc/views_run
VIEWS_FINAL_revc := build/revc/final
VIEWS_RTL_revc := build/revc/src/rtl/psd_engine.sv
VIEWS_SDC_revc_func := constraints/revb/func.sdc
VIEWS_SDC_revc_shift := constraints/shift.sdc
VIEWS_SOURCES_revc_func := constraints/func.sdc constraints/revb/func.sdc
VIEWS_SOURCES_revc_shift := constraints/shift.sdc
VIEWS_LIMITS_revc := signoff/psd_engine_revc.limits.toml
VIEWS_SIGNOFF_revc ?= build/signoff_revc
VIEWS_PINS_revc := --reference-lef $(VIEWS_DIR_revb)/psd_engine.lef

# REV C1
# Rev C1 changes metal from mcon to met3 only, so its pins are held to rev C's abstract.
VIEWS_DIR_revc1 := build/revc1/views
VIEWS_RUN_revc1 := build/revc1/views_run
VIEWS_FINAL_revc1 := build/revc1/final
VIEWS_RTL_revc1 := build/revc1/src/rtl/psd_engine.sv
VIEWS_SDC_revc1_func := constraints/revb/func.sdc
VIEWS_SDC_revc1_shift := constraints/shift.sdc
VIEWS_SOURCES_revc1_func := constraints/func.sdc constraints/revb/func.sdc
VIEWS_SOURCES_revc1_shift := constraints/shift.sdc
VIEWS_LIMITS_revc1 := signoff/psd_engine_revc1.limits.toml
VIEWS_SIGNOFF_revc1 ?= build/signoff_revc1
VIEWS_PINS_revc1 := --reference-lef $(VIEWS_DIR_revc)/psd_engine.lef

# REV D
# Rev D is a drop-in for rev C1 at 100 MHz, so its pins and its met5 supply straps, which the top joins, are
# held to rev C1's abstract.
VIEWS_DIR_revd := build/revd/views
VIEWS_RUN_revd := build/revd/views_run
VIEWS_FINAL_revd := build/revd/final
VIEWS_RTL_revd := build/revd/src/rtl/psd_engine.sv
VIEWS_SDC_revd_func := constraints/revd/func.sdc
VIEWS_SDC_revd_shift := constraints/shift.sdc
VIEWS_SOURCES_revd_func := constraints/revd/func.sdc
VIEWS_SOURCES_revd_shift := constraints/shift.sdc
VIEWS_LIMITS_revd := signoff/psd_engine_revd.limits.toml
VIEWS_SIGNOFF_revd ?= build/signoff_revd
VIEWS_PINS_revd := --reference-lef $(VIEWS_DIR_revc1)/psd_engine.lef --reference-straps

# PARASITICS
# The slow corner takes the kit's max rules, typical nom and fast min, from
# the *.calibre files, as sign-off does. The open extractor that sign-off runs
# writes them from the DEF, because the router's own extraction of the same
# layout with the same rules gave 9% more wire capacitance, and 0.27 ns less
# setup slack at the slow corner, than sign-off.
VIEWS_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_RC_ss_100C_1v60 := max
VIEWS_RC_tt_025C_1v80 := nom
VIEWS_RC_ff_n40C_1v95 := min

define VIEWS_LEVEL_RULES
VIEWS_FILES_$(1) := $(addprefix $(VIEWS_DIR_$(1))/,psd_engine.lef psd_engine.v psd_engine.pg.v psd_engine.gds \
  $(foreach corner,$(VIEWS_CORNERS),spef/psd_engine_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),sdc/psd_engine_$(mode).sdc \
    $(foreach corner,$(VIEWS_CORNERS),lib/$(VIEWS_MODEL_$(mode))$(corner).lib)))
VIEWS_LIB_DIR_$(1) := $(VIEWS_DIR_$(1))/lib

# LAYOUT
# The final rule writes its DEF after the database and the GDS, so the views
# depend on the DEF and read the others beside it.
$(VIEWS_DIR_$(1))/psd_engine.lef: $(VIEWS_FINAL_$(1))/psd_engine.def flow/views_abstract.tcl scripts/lef_open_layer.py
	mkdir -p $$(@D) $(VIEWS_RUN_$(1))
	VIEWS_ODB=$(VIEWS_FINAL_$(1))/psd_engine.odb VIEWS_LEF=$$@.new $$(OPENROAD_EXE) -threads 4 -exit \
	  flow/views_abstract.tcl > $(VIEWS_RUN_$(1))/lef.log 2>&1 || (tail -20 $(VIEWS_RUN_$(1))/lef.log; exit 1)
	python3 scripts/lef_open_layer.py met5 $$@.new
	mv $$@.new $$@

$(VIEWS_DIR_$(1))/psd_engine.v: $(VIEWS_FINAL_$(1))/psd_engine.def flow/views_netlist.tcl
	mkdir -p $$(@D) $(VIEWS_RUN_$(1))
	VIEWS_ODB=$(VIEWS_FINAL_$(1))/psd_engine.odb VIEWS_NETLIST=$$@.new VIEWS_PG_NETLIST=$$(@D)/psd_engine.pg.v.new \
	  $$(OPENROAD_EXE) -threads 4 -exit flow/views_netlist.tcl > $(VIEWS_RUN_$(1))/netlist.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN_$(1))/netlist.log; exit 1)
	mv $$(@D)/psd_engine.pg.v.new $$(@D)/psd_engine.pg.v
	mv $$@.new $$@

$(VIEWS_DIR_$(1))/psd_engine.pg.v: $(VIEWS_DIR_$(1))/psd_engine.v

$(VIEWS_DIR_$(1))/psd_engine.gds: $(VIEWS_FINAL_$(1))/psd_engine.def
	mkdir -p $$(@D)
	cp $(VIEWS_FINAL_$(1))/psd_engine.gds $$@

# PARASITICS
$(VIEWS_DIR_$(1))/spef/psd_engine_%.spef: $(VIEWS_FINAL_$(1))/psd_engine.def $(SRAM_LEF) flow/views_spef.tcl
	mkdir -p $$(@D) $(VIEWS_RUN_$(1))
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$$< VIEWS_RULES=$(VIEWS_RULES).$$(VIEWS_RC_$$*).calibre VIEWS_SPEF=$$@.new \
	  openroad -no_splash -threads 4 -exit flow/views_spef.tcl > $(VIEWS_RUN_$(1))/spef_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN_$(1))/spef_$$*.log; exit 1)
	mv $$@.new $$@

# CONSTRAINTS BY MODE
# Each mode's SDC as the routed layout resolves it, with the reference pin of
# the port budgets written out, so that it needs no helper script.
$(VIEWS_DIR_$(1))/sdc/psd_engine_%.sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_SOURCES_$(1)_$(mode))) \
  $(VIEWS_FINAL_$(1))/psd_engine.def flow/views_sdc.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_$(1))/spef/psd_engine_$(corner).spef)
	mkdir -p $$(@D) $(VIEWS_RUN_$(1))
	VIEWS_LIBS_SLOW="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_LIBS_TYPICAL="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_LIBS_FAST="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_SPEF_SLOW=$(VIEWS_DIR_$(1))/spef/psd_engine_ss_100C_1v60.spef \
	  VIEWS_SPEF_TYPICAL=$(VIEWS_DIR_$(1))/spef/psd_engine_tt_025C_1v80.spef \
	  VIEWS_SPEF_FAST=$(VIEWS_DIR_$(1))/spef/psd_engine_ff_n40C_1v95.spef \
	  VIEWS_ODB=$(VIEWS_FINAL_$(1))/psd_engine.odb VIEWS_SDC=$$(VIEWS_SDC_$(1)_$$*) VIEWS_SDC_OUT=$$@.new \
	  $$(OPENROAD_EXE) -threads 4 -exit flow/views_sdc.tcl > $(VIEWS_RUN_$(1))/sdc_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN_$(1))/sdc_$$*.log; exit 1)
	mv $$@.new $$@

.PHONY: views-$(1)
views-$(1): $$(VIEWS_FILES_$(1)) $(VIEWS_RTL_$(1)) $(filter %.lef,$(VIEWS_PINS_$(1)))
	$$(call VIEWS_CHECK,$(1))
endef

# TIMING MODELS
# write_timing_model counts the driver of the clock port into every arc, so
# each mode's models are timed from a copy of its SDC without
# set_driving_cell. The top's own driver takes its place. Each corner is
# written in a session of its own, because with several corners loaded every
# model gets the slow clock-to-output. The rules are made for each level and
# mode, and the library takes the name of its file.
define VIEWS_MODEL_RULES
$(VIEWS_RUN_$(1))/$(2)_model.sdc: $(VIEWS_SOURCES_$(1)_$(2)) flow/views.mk
	mkdir -p $$(@D)
	grep -h -v -e '^set_driving_cell' -e '^source \[file' $(VIEWS_SOURCES_$(1)_$(2)) > $$@.new
	test $$$$(cat $(VIEWS_SOURCES_$(1)_$(2)) | grep -c '^set_driving_cell') -eq 1
	test $$$$(cat $(VIEWS_SOURCES_$(1)_$(2)) | grep -c '^source \[file') \
	  -eq $(words $(wordlist 2,$(words $(VIEWS_SOURCES_$(1)_$(2))),$(VIEWS_SOURCES_$(1)_$(2))))
	! grep -q 'set_driving_cell' $$@.new
	mv $$@.new $$@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_$(1))/lib/$(VIEWS_MODEL_$(2))$(corner).lib): \
  $(VIEWS_DIR_$(1))/lib/$(VIEWS_MODEL_$(2))%.lib: $(VIEWS_FINAL_$(1))/psd_engine.def \
  $(VIEWS_DIR_$(1))/spef/psd_engine_%.spef $(VIEWS_RUN_$(1))/$(2)_model.sdc flow/views_timing.tcl
	mkdir -p $$(@D)
	VIEWS_LIBS="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__$$*.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_ODB=$(VIEWS_FINAL_$(1))/psd_engine.odb VIEWS_SPEF=$$(word 2,$$^) VIEWS_SDC=$$(word 3,$$^) \
	  VIEWS_LIBRARY=$(VIEWS_MODEL_$(2))$$* VIEWS_LIB=$$@.new \
	  $$(OPENROAD_EXE) -threads 4 -exit flow/views_timing.tcl > $(VIEWS_RUN_$(1))/lib_$(2)_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN_$(1))/lib_$(2)_$$*.log; exit 1)
	mv $$@.new $$@
endef

# CHECK
# The Liberty arcs of each mode are compared with that mode's slack in the
# sign-off run in VIEWS_SIGNOFF_<level>, which must have timed the same final
# DEF. The check reads the Liberty files from VIEWS_LIB_DIR_<level>, so that
# a folder of altered copies can be given to it on the command line.
VIEWS_CHECK = python3 scripts/check_views.py --ports doc/interface.rst --rtl $(VIEWS_RTL_$(1)) \
  --def $(VIEWS_FINAL_$(1))/psd_engine.def --final-netlist $(VIEWS_FINAL_$(1))/psd_engine.v \
  --lef $(VIEWS_DIR_$(1))/psd_engine.lef $(VIEWS_PINS_$(1)) --netlist $(VIEWS_DIR_$(1))/psd_engine.v \
  --lib $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
    $(VIEWS_LIB_DIR_$(1))/$(VIEWS_MODEL_$(mode))$(corner).lib)) \
  --spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR_$(1))/spef/psd_engine_$(corner).spef) \
  --sdc $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_DIR_$(1))/sdc/psd_engine_$(mode).sdc) \
  --limits $(VIEWS_LIMITS_$(1)) --signoff $(VIEWS_SIGNOFF_$(1)) --kit-lib $(VIEWS_KIT_LIB)

$(foreach level,$(VIEWS_LEVELS),$(eval $(call VIEWS_LEVEL_RULES,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call VIEWS_MODEL_RULES,$(level),$(mode)))))

# Rev B's, rev C's and rev C1's port lists are read from their patched copies of the sources.
$(VIEWS_RTL_revb): $(REVB_SOURCES)/patched
$(VIEWS_RTL_revc): build/revc/src/patched
$(VIEWS_RTL_revc1): build/revc1/src/patched

# Every level is checked, even where an earlier one fails.
.PHONY: views
views: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_FILES_$(level)) $(VIEWS_RTL_$(level)))
	status=0; \
	$(call VIEWS_CHECK,reva) || status=1; \
	$(call VIEWS_CHECK,revb) || status=1; \
	$(call VIEWS_CHECK,revc) || status=1; \
	$(call VIEWS_CHECK,revc1) || status=1; \
	$(call VIEWS_CHECK,revd) || status=1; \
	exit $$status
