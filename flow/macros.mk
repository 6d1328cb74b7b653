# SRAM VIEWS
# The flow reads run-time copies of the kit's SRAM views. The Liberty copy raises the 0.04 ns slew limit on
# the address and mask pins, which no cell meets at the slow corner and which stops repair, to 0.5 ns, the
# view's own limit on its other inputs. The LEF copy gives every input pin a gate area, so that antenna
# repair sees the nets that end on the macro.
PDK_ROOT ?= /opt/pdk
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := build/psd_engine/macros
SRAM_LIB := $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF := $(SRAM_VIEWS)/$(SRAM_NAME).lef

$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib flow/macros.mk
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@.tmp
	test $$(grep -c 'max_transition *: *0\.04' $<) -eq 3
	test $$(grep -c 'max_transition : 0\.5 ;' $@.tmp) -eq 3
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM_NAME).lef flow/macros.mk
	mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	test $$(grep -c 'DIRECTION INPUT' $<) -gt 0
	mv $@.tmp $@

.PHONY: sram-views
sram-views: $(SRAM_LIB) $(SRAM_LEF)
