# Top bench runs beside sign-off

PYTHON ?= python3
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow
BENCH_BUILD := $(FLOW_BUILD)/bench
BENCH_BINARY := $(BENCH_BUILD)/obj/bench
BENCH_LOGS := $(BENCH_BUILD)/logs
BENCH_DESIGN := design.json
BENCH_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v rtl/models/die_monitor.v
BENCH_KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
BENCH_OWN_CELLS := $(wildcard tb/cells/*.sv)
BENCH_OWN_CELL_NAMES := $(basename $(notdir $(BENCH_OWN_CELLS)))
BENCH_CELLS := $(BENCH_BUILD)/cells/kit_sequential.v
BENCH_JOBS := 2

# Read the bench's files and the first clock's period from design.json
bench_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_TOP := $(call bench_design,d["bench"]["top"])
BENCH_RTL := $(call bench_design," ".join(d["files"]))
BENCH_FILES := $(call bench_design," ".join(d["bench"]["files"]))
BENCH_PERIOD := $(call bench_design,d["clocks"][0]["period_ns"])

# The RTL package comes first and the bench's own packages next, because the macro models import them
BENCH_SOURCES := $(firstword $(BENCH_RTL)) $(BENCH_FILES) $(BENCH_MODELS) $(wordlist 2,$(words $(BENCH_RTL)),$(BENCH_RTL))

# Build without C++ optimization. On two jobs the build then takes about 3 minutes instead of about 14, and the
# twelve runs about 2 minutes instead of about 30 s.
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench-build ci-bench-status ci-bench-status-bad bench-reset-sweep

bench-build: $(BENCH_BINARY)

# Take the kit's sequential cells without those that tb/cells models. The kit's reset flop clocks from the delayed
# nets of its timing checks, and Verilator lets the flop after it take its new value at the same edge, so each reset
# synchronizer released early. Each own cell must replace exactly one kit module.
$(BENCH_CELLS): $(BENCH_KIT_CELLS) $(BENCH_OWN_CELLS)
	@[ -n "$(BENCH_KIT_CELLS)" ] || { echo "bench: no ASAP7 sequential cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(dir $@)
	@cat $(BENCH_KIT_CELLS) | awk -v names="$(BENCH_OWN_CELL_NAMES)" ' \
	  BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) { own[list[i]] = 1; removed[list[i]] = 0 } } \
	  /^[ \t]*module[ \t]/ { name = $$2; sub(/[ \t(;].*/, "", name); if (name in own) { skip = 1; removed[name]++ } } \
	  !skip { print } \
	  skip && /^[ \t]*endmodule/ { skip = 0 } \
	  END { for (name in own) if (removed[name] != 1) { print "bench: the kit defines " name " " removed[name] " times, expected once" > "/dev/stderr"; failed = 1 } \
	        exit failed }' > $@.part
	@mv $@.part $@
	@echo "bench: kit sequential cells without $(BENCH_OWN_CELL_NAMES), own models from tb/cells"

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_OWN_CELLS) $(BENCH_CELLS) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_BUILD)/obj
	@echo "bench: building $(BENCH_TOP) with Verilator ($(BENCH_JOBS) jobs)"
	@$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj --top-module $(BENCH_TOP) -o bench $(BENCH_SOURCES) \
	  $(BENCH_OWN_CELLS) $(BENCH_CELLS) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; echo "bench: build failed"; exit 1; }
	@grep '^- Verilator: Walltime' $(BENCH_BUILD)/build.log | sed 's/^- Verilator: /bench: /'

# Run each line of plusargs in the file $(1) and pass when every run exits with 0 and its last line is BENCH PASS.
# The simulator's own report lines begin with '- ' and are skipped.
define bench_runs
	@mkdir -p $(BENCH_LOGS)
	@passed=0; failed=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s%N); status=0; \
	  $(BENCH_BINARY) +verilator+quiet $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $(BENCH_LOGS)/$$name.log 2>&1 \
	    || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_LOGS)/$$name.log | tail -1); \
	  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; last=$$(grep -m 1 '^BENCH FAIL' $(BENCH_LOGS)/$$name.log || echo "$$last"); \
	  fi; \
	  printf 'bench: %-4s %-36s exit %-3s %7d ms  %s\n' $$verdict "$$name" $$status $$milliseconds "$$last"; \
	done < $(1); \
	echo "bench: $$passed passed, $$failed failed"; [ $$failed = 0 ] && [ $$passed -gt 0 ]
endef

# Every run of design.json, as the signoff command runs them
ci-bench-status: $(BENCH_BINARY)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_BUILD)/runs.txt
	$(call bench_runs,$(BENCH_BUILD)/runs.txt)

# The reset runs with a reset in every cycle of each command, too long for the signoff command's bench budget
bench-reset-sweep: $(BENCH_BINARY)
	@$(PYTHON) -c 'import json; print("\n".join(p + " +reset_sweep=full" for p in \
	  json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"] if p.startswith("+test=reset_")))' \
	  > $(BENCH_BUILD)/reset-sweep.txt
	@[ $$(wc -l < $(BENCH_BUILD)/reset-sweep.txt) = 3 ] \
	  || { echo "bench-reset-sweep: design.json does not hold the three reset runs"; exit 1; }
	$(call bench_runs,$(BENCH_BUILD)/reset-sweep.txt)

# The first directed part with its deadline cut to 2 us must stop the run at about 2 us, with BENCH FAIL and a
# non-zero exit status. A watchdog that slept on to the old deadline would let the part pass or fail hundreds of
# microseconds later.
BENCH_BAD_PLUSARGS := +test=directed +watchdog_part=start_back_to_back +watchdog_us=2
BENCH_BAD_LOG := $(BENCH_LOGS)/status-bad.log
BENCH_BAD_LATEST_NS := 5000

ci-bench-status-bad: $(BENCH_BINARY)
	@mkdir -p $(BENCH_LOGS)
	@echo "bench: planted failure $(BENCH_BAD_PLUSARGS)"
	@status=0; $(BENCH_BINARY) +verilator+quiet $(BENCH_BAD_PLUSARGS) +period_ns=$(BENCH_PERIOD) < /dev/null \
	  > $(BENCH_BAD_LOG) 2>&1 || status=$$?; \
	  grep -v '^- ' $(BENCH_BAD_LOG) | tail -5; \
	  if [ $$status = 0 ]; then echo "ci-bench-status-bad: the failing run exited with 0"; exit 1; fi; \
	  line=$$(grep -E '^BENCH FAIL directed/start_back_to_back: watchdog: .* within 2\.0 us \(at [0-9.]+ ns' $(BENCH_BAD_LOG)); \
	  [ -n "$$line" ] || { echo "ci-bench-status-bad: no BENCH FAIL line from the 2 us deadline"; exit 1; }; \
	  at=$$(echo "$$line" | sed -E 's/.*\(at ([0-9]+)\.[0-9]* ns.*/\1/'); \
	  [ "$$at" -le $(BENCH_BAD_LATEST_NS) ] \
	    || { echo "ci-bench-status-bad: the watchdog fired at $$at ns, after $(BENCH_BAD_LATEST_NS) ns"; exit 1; }; \
	  echo "ci-bench-status-bad: exit $$status and BENCH FAIL at $$at ns, as expected"
