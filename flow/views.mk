# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
VIEWS_RUN := $(BUILD)/views_run
VIEWS_FINAL := $(BUILD)/final
VIEWS_ODB := $(VIEWS_FINAL)/psd_engine.odb
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_SRAM_LIB := $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
VIEWS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

VIEWS_FILES := $(VIEWS)/psd_engine.lef $(VIEWS)/psd_engine.v $(VIEWS)/psd_engine.pg.v $(VIEWS)/psd_engine.gds \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/psd_engine_$(corner).lib $(VIEWS)/spef/psd_engine_$(corner).spef) \
  $(VIEWS)/sdc/psd_engine_func.sdc $(VIEWS)/sdc/psd_engine_shift.sdc

# LAYOUT
# The final rule writes its DEF after the database and the GDS, so the views
# depend on the DEF and read the others beside it.
$(VIEWS)/psd_engine.lef: $(VIEWS_FINAL)/psd_engine.def flow/views_abstract.tcl scripts/lef_open_layer.py
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.new $(OPENROAD_EXE) -threads 4 -exit flow/views_abstract.tcl \
	  > $(VIEWS_RUN)/lef.log 2>&1 || (tail -20 $(VIEWS_RUN)/lef.log; exit 1)
	python3 scripts/lef_open_layer.py met5 $@.new
	mv $@.new $@

$(VIEWS)/psd_engine.v: $(VIEWS_FINAL)/psd_engine.def flow/views_netlist.tcl
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@.new VIEWS_PG_NETLIST=$(VIEWS)/psd_engine.pg.v.new \
	  $(OPENROAD_EXE) -threads 4 -exit flow/views_netlist.tcl > $(VIEWS_RUN)/netlist.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN)/netlist.log; exit 1)
	mv $(VIEWS)/psd_engine.pg.v.new $(VIEWS)/psd_engine.pg.v
	mv $@.new $@

$(VIEWS)/psd_engine.pg.v: $(VIEWS)/psd_engine.v

$(VIEWS)/psd_engine.gds: $(VIEWS_FINAL)/psd_engine.def
	mkdir -p $(@D)
	cp $(VIEWS_FINAL)/psd_engine.gds $@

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

$(VIEWS)/spef/psd_engine_%.spef: $(VIEWS_FINAL)/psd_engine.def $(SRAM_LEF) flow/views_spef.tcl
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$< VIEWS_RULES=$(VIEWS_RULES).$(VIEWS_RC_$*).calibre VIEWS_SPEF=$@.new \
	  openroad -no_splash -threads 4 -exit flow/views_spef.tcl > $(VIEWS_RUN)/spef_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN)/spef_$*.log; exit 1)
	mv $@.new $@

# TIMING MODELS
# write_timing_model counts the driver of the clock port into every arc, so
# the models are timed from a copy of the functional SDC without
# set_driving_cell. The top's own driver takes its place. Each corner is
# written in a session of its own, because with several corners loaded every
# model gets the slow clock-to-output.
$(VIEWS_RUN)/func_model.sdc: constraints/func.sdc flow/views.mk
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	test $$(grep -c '^set_driving_cell' $<) -eq 1
	! grep -q 'set_driving_cell' $@.new
	mv $@.new $@

$(VIEWS)/lib/psd_engine_%.lib: $(VIEWS_FINAL)/psd_engine.def $(VIEWS)/spef/psd_engine_%.spef \
  $(VIEWS_RUN)/func_model.sdc flow/views_timing.tcl
	mkdir -p $(@D)
	VIEWS_LIBS="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__$*.lib $(VIEWS_SRAM_LIB)" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(word 2,$^) VIEWS_SDC=$(word 3,$^) VIEWS_LIBRARY=psd_engine_$* VIEWS_LIB=$@.new \
	  $(OPENROAD_EXE) -threads 4 -exit flow/views_timing.tcl > $(VIEWS_RUN)/lib_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN)/lib_$*.log; exit 1)
	mv $@.new $@

# CONSTRAINTS BY MODE
# Each mode's SDC as the routed layout resolves it, with the reference pin of
# the port budgets written out, so that it needs no helper script.
VIEWS_SPEF = $(VIEWS)/spef/psd_engine_$(1).spef

$(VIEWS)/sdc/psd_engine_%.sdc: constraints/%.sdc $(VIEWS_FINAL)/psd_engine.def flow/views_sdc.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF,$(corner)))
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_LIBS_SLOW="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_LIBS_TYPICAL="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_LIBS_FAST="$(VIEWS_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_SRAM_LIB)" \
	  VIEWS_SPEF_SLOW=$(call VIEWS_SPEF,ss_100C_1v60) VIEWS_SPEF_TYPICAL=$(call VIEWS_SPEF,tt_025C_1v80) \
	  VIEWS_SPEF_FAST=$(call VIEWS_SPEF,ff_n40C_1v95) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$< VIEWS_SDC_OUT=$@.new \
	  $(OPENROAD_EXE) -threads 4 -exit flow/views_sdc.tcl > $(VIEWS_RUN)/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_RUN)/sdc_$*.log; exit 1)
	mv $@.new $@

# CHECK
.PHONY: views
views: $(VIEWS_FILES)
	python3 scripts/check_views.py --rtl rtl/psd_engine.sv --config flow/config.mk \
	  --lef $(VIEWS)/psd_engine.lef --netlist $(VIEWS)/psd_engine.v \
	  --lib $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/psd_engine_$(corner).lib) \
	  --spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/psd_engine_$(corner).spef) \
	  --sdc $(VIEWS)/sdc/psd_engine_func.sdc $(VIEWS)/sdc/psd_engine_shift.sdc
