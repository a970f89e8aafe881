# Project checks beside sign-off

PYTHON ?= python3
STA ?= sta
CHECKS_BUILD := build/checks
CHECKS_CASES := tests/cases

.PHONY: checks checks-bad
.PHONY: check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad check-flat-timing check-flat-timing-bad
.PHONY: check-scan-inputs-bad

checks: check-reset-x check-scan-shift check-flat-timing
checks-bad: check-reset-x-bad check-scan-shift-bad check-flat-timing-bad check-scan-inputs-bad

# Run a check on a bad input and pass only when it fails with the expected line
# $(1) target, $(2) command, $(3) regular expression that its output must hold
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@if $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; then \
	  cat $(CHECKS_BUILD)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@cat $(CHECKS_BUILD)/$(1).log
	@grep -Eq '$(3)' $(CHECKS_BUILD)/$(1).log \
	  || { echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): failed as expected"
endef

# Four-state reset check on the RTL and the synthesized netlists, main's own
# unless a call names others (make signoff names the ECO's)
RESET_X_NETLISTS ?=
check-reset-x:
	$(PYTHON) scripts/reset_x_check.py $(RESET_X_NETLISTS)

# The valid flop of the north queue buffer behind a clock gate, with its reset behind the gate
check-reset-x-bad:
	$(call expect_failure,check-reset-x-bad,$(PYTHON) scripts/reset_x_check.py --only rtl \
	  --patch $(CHECKS_CASES)/reset_x_gated_valid.patch --build $(CHECKS_BUILD)/reset_x_bad,^FAIL rtl: unknown after reset: edge_queue0_valid)

# Scan shift through every chain of the latest netlists of both levels
SCAN_STAGES := synth floorplan place cts route final
SCAN_TOP_NETLIST ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),build/tomah_fc/$(stage).v)))
SCAN_PARTITION_NETLIST ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),build/fc_partition/$(stage).v)))

check-scan-shift:
	$(PYTHON) scripts/scan_shift_check.py $(or $(SCAN_TOP_NETLIST),build/tomah_fc/synth.v) \
	  $(or $(SCAN_PARTITION_NETLIST),build/fc_partition/synth.v)

# The good case must pass, then a swapped link, a flop without scan enable and a netlist without chains must fail
check-scan-shift-bad:
	$(PYTHON) scripts/scan_shift_check.py $(CHECKS_CASES)/scan_chains_good.v --top scan_chains --clocks clk \
	  --build $(CHECKS_BUILD)/scan_shift_good
	$(call expect_failure,check-scan-shift-swapped,$(PYTHON) scripts/scan_shift_check.py \
	  $(CHECKS_CASES)/scan_chains_swapped.v --top scan_chains --clocks clk --build $(CHECKS_BUILD)/scan_shift_swapped,^FAIL chain 0: ends at scan_out\[1\])
	$(call expect_failure,check-scan-shift-cut,$(PYTHON) scripts/scan_shift_check.py \
	  $(CHECKS_CASES)/scan_chains_cut.v --top scan_chains --clocks clk --build $(CHECKS_BUILD)/scan_shift_cut,^FAIL chain 1: .* bits wrong after shifting)
	$(call expect_failure,check-scan-shift-none,$(PYTHON) scripts/scan_shift_check.py \
	  $(CHECKS_CASES)/scan_chains_none.v --top scan_chains --clocks clk --build $(CHECKS_BUILD)/scan_shift_none,^FAIL the netlist has no scan flop)

# Flat timing from the sign-off runs of both levels
check-flat-timing:
	$(STA) -no_init -no_splash -exit scripts/flat_timing.tcl

# Run folders without their files must fail, and so must a trial, here one whose slack is negative. A block whose
# SPEF holds '/' in its flat names under the divider '|' must take its parasitics (the good case passes), and a
# block SPEF whose names the netlist does not hold must fail.
FLAT_SPEF_RUNS = $(CHECKS_BUILD)/flat_timing_spef_runs
FLAT_SPEF_CASE = FLAT_TOP=top FLAT_BLOCK=blk FLAT_INSTANCES="u_b0 u_b1" FLAT_TOP_RUN=$(FLAT_SPEF_RUNS)/top \
  FLAT_SDC_DIR=$(CHECKS_CASES)/flat_timing_spef/sdc FLAT_MODES=func FLAT_CORNERS=FF
check-flat-timing-bad:
	$(PYTHON) $(CHECKS_CASES)/flat_timing_spef/make_spef.py $(FLAT_SPEF_RUNS)
	$(FLAT_SPEF_CASE) FLAT_BLOCK_RUN=$(FLAT_SPEF_RUNS)/block FLAT_BUILD=$(CHECKS_BUILD)/flat_timing_spef \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl
	$(call expect_failure,check-flat-timing-unannotated,$(FLAT_SPEF_CASE) FLAT_BLOCK_RUN=$(FLAT_SPEF_RUNS)/block_mismatch \
	  FLAT_BUILD=$(CHECKS_BUILD)/flat_timing_unannotated \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL func FF: parasitics: 4 drivers without parasitics)
	$(call expect_failure,check-flat-timing-missing,FLAT_TOP_RUN=$(CHECKS_BUILD)/flat_timing_missing/top \
	  FLAT_BLOCK_RUN=$(CHECKS_BUILD)/flat_timing_missing/block FLAT_MODES=func FLAT_BUILD=$(CHECKS_BUILD)/flat_timing_missing \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL func SS: missing .*final\.v)
	$(call expect_failure,check-flat-timing-trial,FLAT_TOP=scan_chains FLAT_TRIAL_NETLISTS=$(CHECKS_CASES)/scan_chains_good.v \
	  FLAT_SDC_DIR=$(CHECKS_CASES)/flat_timing_tight FLAT_MODES=func FLAT_BUILD=$(CHECKS_BUILD)/flat_timing_trial \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL func SS \(trial\): setup WNS -)

# The scan inputs' false path in the functional and BIST modes stands on a check in constraints/scan_inputs.sdc. The
# good case must read (a trial always ends in FAIL, so its analysis line is what counts), then a scan input at a D pin,
# a scan flop enabled by another port and scan_en without case analysis must each stop the read.
SCAN_INPUTS_CASE = FLAT_SDC_DIR=$(CHECKS_CASES)/scan_inputs FLAT_CORNERS=SS FLAT_THREADS=1
SCAN_INPUTS_HELD_LOG = $(CHECKS_BUILD)/check-scan-inputs-held.log
check-scan-inputs-bad:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check-scan-inputs-held: scan_en held at 0, scan inputs at SI pins alone"
	@$(SCAN_INPUTS_CASE) FLAT_TOP=scan_chains FLAT_TRIAL_NETLISTS=$(CHECKS_CASES)/scan_chains_good.v FLAT_MODES=held \
	  FLAT_BUILD=$(CHECKS_BUILD)/scan_inputs_held $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(SCAN_INPUTS_HELD_LOG) 2>&1; cat $(SCAN_INPUTS_HELD_LOG)
	@grep -Eq '^  scan inputs: 2 ports reach 2 SI pins ' $(SCAN_INPUTS_HELD_LOG) && grep -Eq '^TRIAL held SS: ' $(SCAN_INPUTS_HELD_LOG) \
	  || { echo "check-scan-inputs-held: the good case did not read"; exit 1; }
	$(call expect_failure,check-scan-inputs-data,$(SCAN_INPUTS_CASE) FLAT_TOP=scan_inputs \
	  FLAT_TRIAL_NETLISTS=$(CHECKS_CASES)/scan_inputs/scan_in_to_d.v FLAT_MODES=held FLAT_BUILD=$(CHECKS_BUILD)/scan_inputs_data \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL held SS: constraints: .*a scan input reaches u_b2/D )
	$(call expect_failure,check-scan-inputs-enable,$(SCAN_INPUTS_CASE) FLAT_TOP=scan_inputs \
	  FLAT_TRIAL_NETLISTS=$(CHECKS_CASES)/scan_inputs/scan_enable_other.v FLAT_MODES=held FLAT_BUILD=$(CHECKS_BUILD)/scan_inputs_enable \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL held SS: constraints: .*u_a1/SE is not at 0)
	$(call expect_failure,check-scan-inputs-free,$(SCAN_INPUTS_CASE) FLAT_TOP=scan_chains \
	  FLAT_TRIAL_NETLISTS=$(CHECKS_CASES)/scan_chains_good.v FLAT_MODES=free FLAT_BUILD=$(CHECKS_BUILD)/scan_inputs_free \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL free SS: constraints: .*scan_en is not held at 0 by case analysis)
