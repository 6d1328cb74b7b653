# REV C CHECKS
# The project's own checks on rev C. Those on the RTL take the patched copy in build/revc/src, and those on
# the layout read what make revc-final left, so a missing file fails them.
REVC_SOURCES := $(REVC_SRC)
REVC_BENCH := $(REVC_SOURCES)/tb/psd_engine_tb.sv

.PHONY: revc-gate-activity revc-four-state revc-wrapper-proof revc-reset-x revc-scan-shift revc-check-floorplan

# Every clock gate's pulses over the workload run against its accesses or loads (RC-4).
revc-gate-activity: $(REVC_SRC)/patched
	tools/gate_activity.sh $(CHECKS_DIR)/revc_gate_activity $(CELL_MODELS) $(SRAM_MODEL) $(REVC_RTL_FILES) $(REVC_BENCH)

# The twelve bench runs in four-state simulation; runs that can't pass stand in signoff/pending.
revc-four-state: $(REVC_SRC)/patched
	tools/four_state.sh $(CHECKS_DIR)/revc_four_state $(CELL_MODELS) $(SRAM_MODEL) $(REVC_RTL_FILES) $(REVC_BENCH)

# Rev C's SRAM wrapper against rev B's, sequentially from the clear, with the macro as a memory model.
# The same run shows that a capture gate keyed on the chip select fails (RC-1).
revc-wrapper-proof: $(REVB_SRC)/patched $(REVC_SRC)/patched
	tb/formal/revc_wrapper.sh $(REVB_SRC)/rtl/sram_512x32.sv $(REVC_SRC)/rtl/sram_512x32.sv build/formal/revc_wrapper

revc-reset-x: $(REVC_SRC)/patched
	tools/reset_x.sh $(CHECKS_DIR)/revc_reset_x "$(RESET_X_SEEDS)" $(CELL_MODELS) $(SRAM_MODEL) $(REVC_RTL_FILES) \
	  $(REVC_SOURCES)/tb/reset_x_tb.sv

REVC_SCAN := PLACED_ODB=$(REVC_FINAL)/psd_engine.odb SCAN_RECORD=$(REVC_FINAL)/scan_chains.txt SCAN_CHAIN_ARGS=--spares \
  SCAN_DIR=$(CHECKS_DIR)/revc_scan

.PHONY: revc-scan-netlist
revc-scan-netlist:
	$(MAKE) --no-print-directory $(CHECKS_DIR)/revc_scan/psd_engine.v $(REVC_SCAN)

revc-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(REVC_SCAN)

# Rev C has a floorplan of its own, with rev A's settings and the drive pins in the north half. Its outline
# is rev B's, so its utilization follows from its netlist, which lost the enable multiplexers of the
# gated banks: 41.2% against rev A's 45.2%. The lower bound of 40% still fails a netlist that lost a unit.
# Rev C alone has the spare islands, whose flops stay off the scan chains.
REVC_FLOORPLAN_ARGS := --lef $(PLATFORM_LEFS) $(SRAM_LEF) --drive-half north --least-utilization 0.40 --spares

revc-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(REVC)/floorplan/psd_engine.def \
	  --placed $(REVC_FINAL)/psd_engine.def $(REVC_FLOORPLAN_ARGS)

# PROOFS FROM RTL TO GATES
PROOF_RTL_revc = $(REVC_RTL_FILES)
PROOF_SYNTH_revc := $(REVC)/synth
PROOF_FINAL_revc := $(REVC_FINAL)/psd_engine.odb
PROOF_DIR_revc := $(REVC)/proof
$(eval $(call PROOF_RULES,revc))

# SIGN-OFF
REVC_SIGNOFF_DIR ?= build/signoff_revc

.PHONY: signoff-revc
signoff-revc: revc-final
	status=0; \
	signoff run signoff/psd_engine_revc.toml --out $(REVC_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rtl-proof-revc || status=1; \
	$(MAKE) --no-print-directory revc-clock-report CLOCK_SPEF_DIR=$(REVC_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory clock-margin CLOCK_MARGIN_LEVEL=revc CLOCK_MARGIN_ALL_LEAVES=1 \
	  CLOCK_SPEF_DIR=$(REVC_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory revc-reset-x || status=1; \
	$(MAKE) --no-print-directory revc-scan-shift || status=1; \
	$(MAKE) --no-print-directory revc-check-floorplan || status=1; \
	$(MAKE) --no-print-directory revc-gate-activity || status=1; \
	$(MAKE) --no-print-directory revc-four-state || status=1; \
	$(MAKE) --no-print-directory revc-wrapper-proof || status=1; \
	$(MAKE) --no-print-directory revc-unit-proof || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Rev C's function groups on the patched copy, its flow through placement with the floorplan check, the
# early sign-off run on the tree stage, and the placed netlist proved against rev C's RTL.
.PHONY: revc-function revc-placed revc-check-floorplan-placed revc-early-place revc-equiv
revc-placed:
	$(MAKE) --no-print-directory revc-synth
	$(MAKE) --no-print-directory revc-place

revc-function: $(REVC_SRC)/patched
	signoff run signoff/psd_engine_revc.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/revc_function

revc-check-floorplan-placed: revc-placed
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(REVC)/floorplan/psd_engine.def \
	  --placed $(REVC)/place/psd_engine.def $(REVC_FLOORPLAN_ARGS)

# The spare flops join the clock at the start of the tree step, so the early run reads the tree stage's
# layout, where every register has its clock.
revc-early-place: revc-placed
	$(MAKE) --no-print-directory revc-cts
	signoff run signoff/psd_engine_revc.toml --early $(REVC)/cts/psd_engine.def --out build/signoff_early_revc

revc-equiv: revc-placed
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(REVC)/synth RTL_FILES="$(REVC_RTL_FILES)" \
	  PLACED_ODB=$(REVC)/place/psd_engine.odb EQUIV_DIR=$(REVC)/equiv

# Every changed unit of rev C but the SRAM wrapper against rev B's unit, the gates proved as enables.
.PHONY: revc-unit-proof
revc-unit-proof: $(REVB_SRC)/patched $(REVC_SRC)/patched
	tools/unit_proof.sh $(REVB_SRC)/rtl $(REVC_SRC)/rtl build/revc/unit_proof
