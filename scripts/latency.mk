# Update latency check

PYTHON ?= python3
LATENCY_BUILD := build/latency
LATENCY_THREADS := 2

.PHONY: check-latency check-latency-bad

# Time single updates from every port to every bank against the specification's limit
check-latency:
	$(PYTHON) scripts/latency_check.py --threads $(LATENCY_THREADS) --build $(LATENCY_BUILD)/design

# Three more transport stages must fail with the measured figure
check-latency-bad:
	@mkdir -p $(LATENCY_BUILD)
	@if $(PYTHON) scripts/latency_check.py --threads $(LATENCY_THREADS) --build $(LATENCY_BUILD)/transport_stages \
	  --patch tests/cases/latency_transport_stages.patch > $(LATENCY_BUILD)/check-latency-bad.log 2>&1; then \
	  cat $(LATENCY_BUILD)/check-latency-bad.log; echo "check-latency-bad: the check passed a bad input"; exit 1; fi
	@cat $(LATENCY_BUILD)/check-latency-bad.log
	@grep -Eq '^FAIL port [0-9]+ partition [0-9]+ bank [0-9]+ vertex 0x[0-9a-f]+: 11 cycles exceeds' \
	  $(LATENCY_BUILD)/check-latency-bad.log \
	  || { echo "check-latency-bad: the check failed, but not with 11 cycles"; exit 1; }
	@echo "check-latency-bad: failed as expected"
