# REV C1 CHECKS
# The project's own checks on rev C1. Those on the RTL take the patched copy in build/revc1/src, and those
# on the layout read what make revc1-final left, so a missing file fails them.
REVC1_SOURCES := $(REVC1_SRC)

.PHONY: revc1-reset-x revc1-scan-shift revc1-clock-report

revc1-reset-x: $(REVC1_SRC)/patched
	tools/reset_x.sh $(CHECKS_DIR)/revc1_reset_x "$(RESET_X_SEEDS)" $(CELL_MODELS) $(SRAM_MODEL) $(REVC1_RTL_FILES) \
	  $(REVC1_SOURCES)/tb/reset_x_tb.sv

# The change leaves the chains as rev C stitched them, so rev C's chain record holds.
revc1-scan-shift:
	$(MAKE) --no-print-directory scan-shift PLACED_ODB=$(REVC1_FINAL)/psd_engine.odb \
	  SCAN_RECORD=$(REVC1_FINAL)/scan_chains.txt SCAN_CHAIN_ARGS=--spares SCAN_DIR=$(CHECKS_DIR)/revc1_scan

revc1-clock-report:
	$(MAKE) --no-print-directory revc-clock-report REVC_CLOCK_DEF=$(REVC1_FINAL)/psd_engine.def \
	  REVC_CLOCK_DIR=$(CHECKS_DIR)/revc1_clock

# PROOFS FROM RTL TO GATES
PROOF_RTL_revc1 = $(REVC1_RTL_FILES)
PROOF_SYNTH_revc1 := $(REVC1)/synth
PROOF_FINAL_revc1 := $(REVC1_FINAL)/psd_engine.odb
PROOF_DIR_revc1 := $(REVC1)/proof
$(eval $(call PROOF_RULES,revc1))

# MASKS
# Every GDS layer of rev C1 but mcon, met1 to met3 and their fill must equal rev C's. The comparison runs
# beside the sign-off run, since it takes about half an hour.
PYTHON_EXE ?= python3
REVC1_CHANGED_LAYERS := 67/44 68/20 68/16 68/5 68/44 69/20 69/16 69/5 69/44 70/20 70/16 70/5 36/28 41/28 34/28

.PHONY: revc1-mask-compare
revc1-mask-compare:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/mask_compare.py --before $(REVC_FINAL)/psd_engine.gds --after $(REVC1_FINAL)/psd_engine.gds \
	  --may-change $(REVC1_CHANGED_LAYERS) > $(CHECKS_DIR)/revc1_masks.txt 2>&1; status=$$?; \
	  grep -v " 0 shapes" $(CHECKS_DIR)/revc1_masks.txt; exit $$status

# SIGN-OFF
REVC1_SIGNOFF_DIR ?= build/signoff_revc1

.PHONY: signoff-revc1
signoff-revc1: revc1-final
	status=0; \
	$(MAKE) --no-print-directory revc1-mask-compare > build/revc1_masks.log 2>&1 & masks=$$!; \
	signoff run signoff/psd_engine_revc1.toml --out $(REVC1_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rtl-proof-revc1 || status=1; \
	$(MAKE) --no-print-directory revc1-clock-report CLOCK_SPEF_DIR=$(REVC1_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory revc1-reset-x || status=1; \
	$(MAKE) --no-print-directory revc1-scan-shift || status=1; \
	wait $$masks || status=1; \
	cat build/revc1_masks.log; \
	exit $$status
