# REV D CHECKS
# The project's own checks on rev D. Those on the RTL take the patched copy in build/revd/src, and those on
# the layout read what make revd-final left, so a missing file fails them.
REVD_BENCH := $(REVD_SRC)/tb/psd_engine_tb.sv

.PHONY: revd-gate-activity revd-four-state revd-reset-x revd-scan-shift revd-scan-netlist revd-check-floorplan \
  revd-clock-report

revd-gate-activity: $(REVD_SRC)/patched
	tools/gate_activity.sh $(CHECKS_DIR)/revd_gate_activity $(CELL_MODELS) $(SRAM_MODEL) $(REVD_RTL_FILES) $(REVD_BENCH)

revd-four-state: $(REVD_SRC)/patched
	DESIGN_JSON=eco/revd/design.json PENDING_KEY=revd_four_state PERIOD_NS=10.0 tools/four_state.sh $(CHECKS_DIR)/revd_four_state $(CELL_MODELS) $(SRAM_MODEL) $(REVD_RTL_FILES) $(REVD_BENCH)

revd-reset-x: $(REVD_SRC)/patched
	tools/reset_x.sh $(CHECKS_DIR)/revd_reset_x "$(RESET_X_SEEDS)" $(CELL_MODELS) $(SRAM_MODEL) $(REVD_RTL_FILES) \
	  $(REVD_SRC)/tb/reset_x_tb.sv

REVD_SCAN := PLACED_ODB=$(REVD_FINAL)/psd_engine.odb SCAN_RECORD=$(REVD_FINAL)/scan_chains.txt SCAN_CHAIN_ARGS=--spares \
  SCAN_DIR=$(CHECKS_DIR)/revd_scan

revd-scan-netlist:
	$(MAKE) --no-print-directory $(CHECKS_DIR)/revd_scan/psd_engine.v $(REVD_SCAN)

revd-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(REVD_SCAN)

# Rev D stands on rev C's floorplan and rev C1's outline. Its register stages raise the utilization to
# about 44%, and the lower bound of 40% still fails a netlist that lost a unit.
REVD_FLOORPLAN_ARGS := --lef $(PLATFORM_LEFS) $(SRAM_LEF) --drive-half north --least-utilization 0.40 --spares

revd-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(REVD)/floorplan/psd_engine.def \
	  --placed $(REVD_FINAL)/psd_engine.def $(REVD_FLOORPLAN_ARGS)

# CLOCK REPORT
# Insertion and skew over every register, SRAM and spare flop clock pin, gated or not, with rev D's
# functional constraints. REVD_CLOCK_DEF names an earlier stage's DEF to judge the tree before routing, and
# CLOCK_SPEF_DIR the sign-off run's parasitics.
REVD_CLOCK_DEF ?= $(REVD_FINAL)/psd_engine.def
REVD_CLOCK_DIR ?= $(CHECKS_DIR)/revd_clock

$(REVD_CLOCK_DIR)/%.txt: scripts/clock_report.tcl constraints/revd/func.sdc FORCE
	mkdir -p $(@D)
	rm -f $@
	CLOCK_CORNER=$* CLOCK_DEF=$(REVD_CLOCK_DEF) CLOCK_SDC=constraints/revd/func.sdc CLOCK_OUT=$@.new \
	  CLOCK_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_$*).lib $(SRAM_LIB)" \
	  CLOCK_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" CLOCK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(CORNER_$*).spef) \
	  openroad -threads 4 -exit scripts/clock_report.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.new $@

revd-clock-report: $(REVD_CLOCK_DIR)/slow.txt $(REVD_CLOCK_DIR)/typical.txt $(REVD_CLOCK_DIR)/fast.txt
	status=0; \
	python3 scripts/clock_report.py $^ || status=1; \
	$(MAKE) --no-print-directory revd-gate-depth || status=1; \
	exit $$status

# No clock sink may stand behind two clock gates in series (design review RD-2).
.PHONY: revd-gate-depth
revd-gate-depth: scripts/gate_depth.tcl
	mkdir -p $(REVD_CLOCK_DIR)
	rm -f $(REVD_CLOCK_DIR)/gate_depth.txt
	CLOCK_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" CLOCK_DEF=$(REVD_CLOCK_DEF) CLOCK_OUT=$(REVD_CLOCK_DIR)/gate_depth.txt \
	  openroad -threads 2 -exit scripts/gate_depth.tcl > $(REVD_CLOCK_DIR)/gate_depth.log 2>&1 \
	  || (tail -20 $(REVD_CLOCK_DIR)/gate_depth.log; exit 1)
	cat $(REVD_CLOCK_DIR)/gate_depth.txt
	awk '$$1 == "sinks" { sinks = $$2 } $$1 == "in_series" { series = $$2 } \
	  END { if (sinks > 0 && series == 0) { print "gate depth: PASS"; exit 0 } print "gate depth: FAIL"; exit 1 }' \
	  $(REVD_CLOCK_DIR)/gate_depth.txt

# PROOFS FROM RTL TO GATES
PROOF_RTL_revd = $(REVD_RTL_FILES)
PROOF_SYNTH_revd := $(REVD)/synth
PROOF_FINAL_revd := $(REVD_FINAL)/psd_engine.odb
PROOF_DIR_revd := $(REVD)/proof
$(eval $(call PROOF_RULES,revd))

# SIGN-OFF
REVD_SIGNOFF_DIR ?= build/signoff_revd

.PHONY: signoff-revd
signoff-revd: revd-final
	status=0; \
	signoff run signoff/psd_engine_revd.toml --out $(REVD_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rtl-proof-revd || status=1; \
	$(MAKE) --no-print-directory revd-clock-report CLOCK_SPEF_DIR=$(REVD_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory clock-margin CLOCK_MARGIN_LEVEL=revd CLOCK_MARGIN_ALL_LEAVES=1 \
	  CLOCK_SPEF_DIR=$(REVD_SIGNOFF_DIR)/parasitics || status=1; \
	$(MAKE) --no-print-directory revd-reset-x || status=1; \
	$(MAKE) --no-print-directory revd-scan-shift || status=1; \
	$(MAKE) --no-print-directory revd-check-floorplan || status=1; \
	$(MAKE) --no-print-directory revd-gate-activity || status=1; \
	$(MAKE) --no-print-directory revd-four-state || status=1; \
	$(MAKE) --no-print-directory revd-link-proof || status=1; \
	$(MAKE) --no-print-directory revd-readback-select-proof || status=1; \
	$(MAKE) --no-print-directory revd-extra-bench || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Rev D's function groups on the patched copy, its flow through placement with the floorplan check, the
# early sign-off run on the tree stage, and the placed netlist proved against rev D's RTL.
.PHONY: revd-function revd-placed revd-check-floorplan-placed revd-early-place revd-equiv revd-model-check
revd-placed:
	$(MAKE) --no-print-directory revd-synth
	$(MAKE) --no-print-directory revd-place

revd-function: $(REVD_SRC)/patched
	signoff run signoff/psd_engine_revd.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/revd_function

revd-check-floorplan-placed: revd-placed
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(REVD)/floorplan/psd_engine.def \
	  --placed $(REVD)/place/psd_engine.def $(REVD_FLOORPLAN_ARGS)

revd-early-place: revd-placed
	$(MAKE) --no-print-directory revd-cts
	signoff run signoff/psd_engine_revd.toml --early $(REVD)/cts/psd_engine.def --out build/signoff_early_revd

revd-equiv: revd-placed
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(REVD)/synth RTL_FILES="$(REVD_RTL_FILES)" \
	  SYNTH_SDC=constraints/revd/synth.sdc PLACED_ODB=$(REVD)/place/psd_engine.odb EQUIV_DIR=$(REVD)/equiv

# The drive scale's point of effect and the response link under back-pressure, beyond the locked bench,
# which has no run that changes the scale between a fetch and its strobe.
REVD_EXTRA_RUNS := +test=scale_switch +test=ready_stalls +test=packet_order +test=packet_order_abort +test=ring_load_order \
  +test=ring_load_readback +test=scale_pair +test=idle_port +test=idle_port_status +test=idle_port_load \
  +test=idle_port_strobes +test=idle_port_slow +test=slow_requests +test=slow_then_stop +test=first_interval

.PHONY: revd-extra-bench
revd-extra-bench: $(REVD_SRC)/patched
	tools/extra_bench.sh $(CHECKS_DIR)/revd_extra_bench revd_extra_tb "$(REVD_EXTRA_RUNS)" $(CELL_MODELS) $(SRAM_MODEL) \
	  $(REVD_RTL_FILES) tb/revd_extra_tb.sv
