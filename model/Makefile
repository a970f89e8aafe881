# Protocol models

MODELS := bank_pipeline credit_drain
BANK_FAULTS := 1 2 3 4 5
DRAIN_FAULTS := 1 2 3 4 5
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model
RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --colour off
comma := ,
space := $(subst ,, )

.PHONY: model model-faults clean

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "State Space Explored" $(BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -A3 "error trace for" $(BUILD)/$$name.log | tail -2; \
	    echo "model: $$name FAIL (exit $$status, log $(BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name PASS"; \
	done

# Each fault variant sets the FAULT constant and must be caught.
model-faults:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)/faults
	@failures=0; \
	for name in bank_pipeline:$(subst $(space),$(comma),$(BANK_FAULTS)) credit_drain:$(subst $(space),$(comma),$(DRAIN_FAULTS)); do \
	  model=$${name%%:*}; \
	  for fault in $$(echo $${name#*:} | tr ',' ' '); do \
	    variant=$(BUILD)/faults/$$model-fault$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $$model.m > $$variant.m; \
	    grep -q "^  FAULT: $$fault;" $$variant.m || { echo "model: cannot set FAULT in $$model.m"; exit 1; }; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	    $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	    timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "error(s) found" $$variant.log; then \
	      echo "model: $$model fault $$fault caught: $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    else \
	      echo "model: $$model fault $$fault NOT caught (exit $$status)"; \
	      failures=$$((failures + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failures -eq 0
	@echo "model: every fault caught"

clean:
	rm -rf $(BUILD)
