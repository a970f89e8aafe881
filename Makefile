# tomah-fc build

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)
export FLOW_THREADS

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include scripts/latency.mk
include scripts/handoff.mk
include scripts/bench.mk

SIGNOFF_CI := build/signoff-ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: help ci ci-function ci-function-top ci-function-partition ci-flow ci-early ci-checks
.PHONY: check-lock check-vt check-vt-bad model signoff

help:
	@echo "make ci         the checks of every landing (the README's test command)"
	@echo "make model      Murphi models of the bank pipeline and the drain"
	@echo "make signoff    every level through the flow and the sign-off runs"
	@echo "make handoff    the integration views of both levels, with a manifest"

# Locked limits
check-lock:
	signoff lock

# Bench, coverage and mutants at both levels, and the top bench's exit status
# on every run and on a planted failure
ci-function: ci-function-top ci-function-partition ci-bench

.PHONY: ci-bench
ci-bench:
	$(MAKE) ci-bench-status
	$(MAKE) ci-bench-status-bad

ci-function-top:
	signoff run signoff/tomah_fc.toml --only $(FUNCTION_CHECKS) -j 5 --out $(SIGNOFF_CI)/tomah_fc

ci-function-partition:
	signoff run signoff/fc_partition.toml --only $(FUNCTION_CHECKS) -j 3 --out $(SIGNOFF_CI)/fc_partition

# Partition through placement with its gate, then the top on its views. CI
# takes the partition views from the placed partition, to stay within its time,
# and writes the three in parallel, since each times every input's constraint
# at four slews.
ci ci-flow ci-flow-and-checks: export PARTITION_FLOW_VIEW_SOURCE := $(FLOW_BUILD)/fc_partition/place.odb
ci-flow:
	$(MAKE) fc_partition-gpl
	$(MAKE) fc_partition-gpl-bad
	$(MAKE) -j 3 fc_partition-flow-views
	$(MAKE) tomah_fc-place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

# Constraints and taps of every level before routing
ci-early:
	signoff run signoff/fc_partition.toml --early $(FLOW_BUILD)/fc_partition/place.odb --out $(SIGNOFF_CI)/fc_partition.early
	signoff run signoff/tomah_fc.toml --early $(FLOW_BUILD)/tomah_fc/place.odb --out $(SIGNOFF_CI)/tomah_fc.early

# Own checks of the targets that sign-off does not measure
check-vt:
	python3 scripts/check_vt_share.py $(FLOW_BUILD)/fc_partition/place.v $(FLOW_BUILD)/tomah_fc/synth.v

check-vt-bad:
	@if python3 scripts/check_vt_share.py tests/cases/vt_share_bad.v; then \
	  echo "check-vt-bad: the check passed a bad input"; exit 1; fi
	@echo "check-vt-bad: failed as expected"

# Routed wires in the top's keep-out and above each level's top layer. The
# case is clean apart from its wires, so exactly these items must fail.
FLOORPLAN_WIRES := tests/cases/floorplan_wires
FLOORPLAN_WIRES_ITEMS := partition:routing_layers top:keepout top:routing_layers
FLOORPLAN_WIRES_LOG := $(FLOW_BUILD)/checks/floorplan_wires.txt

.PHONY: check-floorplan-wires-bad
check-floorplan-bad: check-floorplan-wires-bad
check-floorplan-wires-bad:
	@mkdir -p $(FLOW_BUILD)/checks
	@echo "check-floorplan-bad: routed wires of $(FLOORPLAN_WIRES)"
	@if $(PYTHON) scripts/check_floorplan.py --partition $(FLOORPLAN_WIRES)/partition.def --top $(FLOORPLAN_WIRES)/top.def \
	    --lef $(FLOORPLAN_WIRES)/fc_partition.lef > $(FLOORPLAN_WIRES_LOG); then \
	  cat $(FLOORPLAN_WIRES_LOG); echo "check-floorplan-bad: the check passed the routed wires"; exit 1; fi
	@cat $(FLOORPLAN_WIRES_LOG)
	@failed="$$(sed -n 's/^FAIL  \([^ ]*\)  .*/\1/p' $(FLOORPLAN_WIRES_LOG) | LC_ALL=C sort | xargs)"; \
	  [ "$$failed" = "$(sort $(FLOORPLAN_WIRES_ITEMS))" ] \
	    || { echo "check-floorplan-bad: failed '$$failed', expected exactly '$(sort $(FLOORPLAN_WIRES_ITEMS))'"; exit 1; }
	@grep -Eq '^FAIL  partition:routing_layers  .*, wires up to M7 \(at most M6\)$$' $(FLOORPLAN_WIRES_LOG) \
	  || { echo "check-floorplan-bad: partition:routing_layers did not name the M7 wire"; exit 1; }
	@grep -Eq '^FAIL  top:keepout  2 wires on M1 to M7 inside$$' $(FLOORPLAN_WIRES_LOG) \
	  || { echo "check-floorplan-bad: top:keepout did not count the M1 and M7 wires alone"; exit 1; }
	@grep -Eq '^FAIL  top:routing_layers  .*, wires up to M8 \(at most M7\)$$' $(FLOORPLAN_WIRES_LOG) \
	  || { echo "check-floorplan-bad: top:routing_layers did not name the M8 wire"; exit 1; }
	@echo "check-floorplan-bad: the check failed the routed wires on exactly $(words $(FLOORPLAN_WIRES_ITEMS)) items, as expected"

# The same routed partition, 17.2% used, read as a routed layout must fail the utilization floor alone
FLOORPLAN_FLOOR_LOG := $(FLOW_BUILD)/checks/floorplan_floor.txt

.PHONY: check-floorplan-floor-bad
check-floorplan-bad: check-floorplan-floor-bad
check-floorplan-floor-bad:
	@mkdir -p $(FLOW_BUILD)/checks
	@echo "check-floorplan-bad: $(FLOORPLAN_WIRES) read as routed layouts"
	@if $(PYTHON) scripts/check_floorplan.py --partition $(FLOORPLAN_WIRES)/partition.def --top $(FLOORPLAN_WIRES)/top.def \
	    --lef $(FLOORPLAN_WIRES)/fc_partition.lef --routed > $(FLOORPLAN_FLOOR_LOG); then \
	  cat $(FLOORPLAN_FLOOR_LOG); echo "check-floorplan-bad: the check passed a routed partition under its floor"; exit 1; fi
	@cat $(FLOORPLAN_FLOOR_LOG)
	@grep -Eq '^FAIL  partition:utilization  17\.2% of [0-9]+ um2 \(routed, 53% to 54%\)$$' $(FLOORPLAN_FLOOR_LOG) \
	  || { echo "check-floorplan-bad: partition:utilization did not fail under the routed floor"; exit 1; }
	@echo "check-floorplan-bad: the routed floor failed the partition at 17.2%, as expected"

ci-checks: check-vt check-vt-bad check-reset-x check-latency checks-bad check-latency-bad

ci: check-lock
	$(MAKE) -j 3 ci-function ci-flow-and-checks

.PHONY: ci-flow-and-checks
ci-flow-and-checks: ci-flow
	$(MAKE) ci-early
	$(MAKE) ci-checks

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Every level to GDS, the sign-off runs and the own checks on the signed
# layouts. The flow stages of both levels run first, at THREADS. The
# partition's sign-off run comes next, since the top's run judges the
# partition's GDS only by a passed run of its own (check levels). The top's
# run then goes side by side with the own checks that read only the layouts
# and netlists, and the checks that read the sign-off runs' netlists and
# extractions come last. Each step runs even when an earlier one failed, so
# that one call records every miss, the side-by-side steps in their logs under
# build/signoff/logs, and the call fails if any step did.
SIGNOFF_FIRST_STEPS := signoff-layouts signoff-partition
SIGNOFF_PARALLEL_STEPS := signoff-top signoff-checks
SIGNOFF_LAST_STEPS := signoff-checks-runs
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_JOBS ?= $(THREADS)
# More options of both sign-off runs, such as --record
SIGNOFF_ARGS ?=
.PHONY: $(SIGNOFF_FIRST_STEPS) $(SIGNOFF_PARALLEL_STEPS) $(SIGNOFF_LAST_STEPS)
signoff:
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	for step in $(SIGNOFF_FIRST_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	pids=""; for step in $(SIGNOFF_PARALLEL_STEPS); do \
	  echo "signoff: $$step, log $(SIGNOFF_LOGS)/$$step.log"; \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 & pids="$$pids $$!:$$step"; done; \
	for entry in $$pids; do wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
	  echo "== $${entry#*:}"; grep -E '^(SIGNOFF|signoff|floorplan|vt|reset|latency|bench|FAIL|PASS|make.*Error)' \
	    $(SIGNOFF_LOGS)/$${entry#*:}.log | tail -40; done; \
	for step in $(SIGNOFF_LAST_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# Both levels' layouts, the partition's views and the top's bump feed points
signoff-layouts:
	$(MAKE) fc_partition-gds
	$(MAKE) -j 3 fc_partition-flow-views
	$(MAKE) -j 3 fc_partition-views
	$(MAKE) tomah_fc-gds
	$(MAKE) tomah_fc-bumps

signoff-partition:
	signoff run signoff/fc_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fc_partition

signoff-top:
	signoff run signoff/tomah_fc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tomah_fc

# Own checks on the signed layouts and netlists
signoff-checks:
	$(MAKE) check-floorplan CHECK_PARTITION_DB=$(FLOW_BUILD)/fc_partition/$(FLOW_SIGNED_STAGE).odb \
	  CHECK_TOP_DB=$(FLOW_BUILD)/tomah_fc/$(FLOW_SIGNED_STAGE).odb CHECK_FLOORPLAN_ARGS=--routed
	python3 scripts/check_vt_share.py $(FLOW_BUILD)/fc_partition/$(FLOW_SIGNED_STAGE).v $(FLOW_BUILD)/tomah_fc/$(FLOW_SIGNED_STAGE).v
	$(MAKE) check-reset-x check-latency bench-reset-sweep

# Own checks on the sign-off runs' netlists and extractions
signoff-checks-runs:
	$(MAKE) check-scan-shift SCAN_TOP_NETLIST=build/signoff/tomah_fc/layout/final.v \
	  SCAN_PARTITION_NETLIST=build/signoff/fc_partition/layout/final.v
	$(MAKE) check-flat-timing
