# Flow stages for each hardened level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS ?= 8
export FLOW_THREADS
FLOW_VT ?= L R SL
export FLOW_VT
FLOW_BLOCKS ?= fc_partition

# Stage of each hardened block that is streamed and signed: the threshold
# swaps on the routed layout (flow/lib/swap.tcl), which keep every wire, after
# the ECO stage of each level. An ECO that changes nothing routes nothing.
FLOW_SIGNED_STAGE ?= swap
FLOW_BUILD ?= build

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_LIB := flow/lib/setup.tcl flow/lib/openroad.tcl flow/lib/stage.tcl flow/lib/report.tcl flow/lib/checks.tcl flow/lib/scan.tcl
# Each stage's start, end, threads and commit, in LEVEL/stages.txt
FLOW_RECORD := sh flow/lib/stage_record.sh
FLOW_STAMP = FLOW_BUILD=$(FLOW_BUILD) FLOW_DRY_RUN=$(if $(findstring n,$(firstword -$(MAKEFLAGS))),1,0) sh flow/lib/stamp.sh
flow_design = $(firstword $(wildcard designs/$(1).json) design.json)
flow_rtl = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(call flow_design,$(1))"))["files"] if not f.startswith("rtl/models/")))')
FLOW_TOOLS = $(eval FLOW_TOOLS := $$(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null | tail -1))$(FLOW_TOOLS)
FLOW_PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeregfile_64x64.lef)

.PHONY: flow-force
flow-force:

# Run one OpenROAD stage, keeping its log and printing its figures
define flow_openroad
	@echo "flow: $(1) $(2)"
	@$(FLOW_RECORD) begin $(FLOW_BUILD)/$(1) $(2)
	@FLOW_BUILD=$(FLOW_BUILD) FLOW_BLOCK=$(1) FLOW_STAGE=$(2) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/lib/stage.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; rm -f $(FLOW_BUILD)/$(1)/$(2).hash; echo "flow: $(1) $(2) failed"; exit 1; }
	$(if $(filter route final eco,$(2)),$(call flow_report,$(1),$(2)))
	@grep -E '^($(2)|floorplan|stage|scan|check|groute|route):' $(FLOW_BUILD)/$(1)/logs/$(2).log
	@$(FLOW_RECORD) end $(FLOW_BUILD)/$(1) $(2) $(FLOW_THREADS)
endef

# The report session of a stage on routed wires (flow/lib/report.tcl), which
# reads the constraints after the stage's extraction and then names its files
define flow_report
@FLOW_BUILD=$(FLOW_BUILD) FLOW_BLOCK=$(1) FLOW_STAGE=$(2) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/lib/report.tcl \
	  >> $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) report failed"; exit 1; }
endef

# A stage after the clock tree. $(1) level, $(2) stage, $(3) previous stage,
# $(4) the level's own inputs
define flow_routing_stage
$$(FLOW_BUILD)/$(1)/$(2).hash: $$(FLOW_BUILD)/$(1)/$(3).odb flow-force
	+@echo "$$(FLOW_VT) $$(FLOW_TOOLS)" | $$(FLOW_STAMP) $$@ $$< $$(FLOW_LIB) flow/lib/$(2).tcl $(4)
$$(FLOW_BUILD)/$(1)/$(2).odb: $$(FLOW_BUILD)/$(1)/$(2).hash
	$$(call flow_openroad,$(1),$(2))
endef

# The swap stage, run by its own runner beside stage.tcl, on the routed
# layout of the stage named. $(1) level, $(2) the level's own inputs, $(3) the
# stage that it starts from
define flow_swap_stage
$$(FLOW_BUILD)/$(1)/swap.hash: $$(FLOW_BUILD)/$(1)/$(3).odb flow-force
	+@echo "$(3) $$(FLOW_VT) $$(FLOW_TOOLS)" | $$(FLOW_STAMP) $$@ $$< $$(FLOW_BUILD)/$(1)/$(3).spef $$(FLOW_LIB) \
	  flow/lib/swap.tcl flow/lib/vt.tcl flow/lib/final.tcl flow/$(1)/swap.tcl $(2)
$$(FLOW_BUILD)/$(1)/swap.odb: $$(FLOW_BUILD)/$(1)/swap.hash
	@echo "flow: $(1) swap from $(3)"
	@$$(FLOW_RECORD) begin $$(FLOW_BUILD)/$(1) swap
	@FLOW_BUILD=$$(FLOW_BUILD) FLOW_BLOCK=$(1) FLOW_SWAP_FROM=$(3) $$(OPENROAD) -exit -no_init -threads $$(FLOW_THREADS) flow/lib/swap.tcl \
	  > $$(FLOW_BUILD)/$(1)/logs/swap.log 2>&1 \
	  || { tail -20 $$(FLOW_BUILD)/$(1)/logs/swap.log; rm -f $$(FLOW_BUILD)/$(1)/swap.hash; echo "flow: $(1) swap failed"; exit 1; }
	$$(call flow_report,$(1),swap)
	@grep -E '^(swap|vt|check|stage):' $$(FLOW_BUILD)/$(1)/logs/swap.log
	@$$(FLOW_RECORD) end $$(FLOW_BUILD)/$(1) swap $$(FLOW_THREADS)
endef

# Stream a layout. $(1) level folder inside the build folder, named as the
# top cell, $(2) more LEF files, $(3) more GDS files, $(4)
# cells that may stay without layout, $(5) stage
FLOW_TECH_FILE := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
FLOW_CELL_GDS := $(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
define flow_stream
# The stream reruns when the content of its inputs changes, as a stage does.
$$(FLOW_BUILD)/$(1)/$(5).gds.hash: $$(FLOW_BUILD)/$(1)/$(5).odb $(3) flow-force
	+@echo "$$(FLOW_VT) $(4)" | $$(FLOW_STAMP) $$@ $$(FLOW_BUILD)/$(1)/$(5).def flow/lib/stream.py $(2) $(3)
$$(FLOW_BUILD)/$(1)/$(5).gds: $$(FLOW_BUILD)/$(1)/$(5).gds.hash
	@echo "flow: $(1) gds"
	@$$(FLOW_RECORD) begin $$(FLOW_BUILD)/$(1) gds
	@$$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech=$$(FLOW_TECH_FILE) -rd lefs="$$(FLOW_STREAM_LEFS) $(2)" \
	  -rd source=$$(FLOW_BUILD)/$(1)/$(5).def -rd gds="$$(FLOW_CELL_GDS) $(3)" -rd top=$(notdir $(1)) \
	  -rd out=$$(FLOW_BUILD)/$(1)/$(5).partial.gds -rd allow_empty='$(4)' > $$(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $$(FLOW_BUILD)/$(1)/logs/gds.log; echo "flow: $(1) gds failed"; exit 1; }
	@grep '^stream:' $$(FLOW_BUILD)/$(1)/logs/gds.log | grep -v merged
	@mv $$(FLOW_BUILD)/$(1)/$(5).partial.gds $$@
	@$$(FLOW_RECORD) end $$(FLOW_BUILD)/$(1) gds
endef

# Stages of one level. Each output has a stamp of its inputs' contents beside
# it, which flow-force recomputes on every call, so a stage reruns when the
# content of an input changes and never on a new date alone.
define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)
# The flow reads its own mode of the constraints; the sign-off modes are no input
$(1)_SETUP := flow/$(1)/setup.tcl constraints/$(1)/flow.sdc constraints/$(1)/partition.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-eco $(1)-swap $(1)-gds $(1)-pictures
$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb
$(1)-place: $$($(1)_DIR)/place.odb
$(1)-cts: $$($(1)_DIR)/cts.odb
$(1)-groute: $$($(1)_DIR)/groute.odb
$(1)-route: $$($(1)_DIR)/route.odb
$(1)-final: $$($(1)_DIR)/final.odb
$(1)-eco: $$($(1)_DIR)/eco.odb
$(1)-swap: $$($(1)_DIR)/swap.odb
$(1)-gds: $$($(1)_DIR)/$(FLOW_SIGNED_STAGE).gds
$(1)-pictures: $$($(1)_DIR)/floorplan.png $$($(1)_DIR)/place.png $$($(1)_DIR)/$(FLOW_SIGNED_STAGE).png

# Synthesis reads only the design description's file list (design_sources in
# flow/lib/setup.tcl), so the stamp takes that list in its order, not the
# whole file: a change of the bench's settings there reruns no layout.
$$($(1)_DIR)/synth.hash: flow-force
	+@printf '%s\n' "$(FLOW_VT)" "$(FLOW_TOOLS)" "$(FLOW_SOURCES)" "$$(call flow_rtl,$(1))" | $(FLOW_STAMP) $$@ \
	  $$(or $(FLOW_SOURCES),$$(call flow_rtl,$(1))) flow/lib/setup.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl
$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.hash
	@echo "flow: $(1) synth"
	@$(FLOW_RECORD) begin $$($(1)_DIR) synth
	@FLOW_BUILD=$(FLOW_BUILD) FLOW_BLOCK=$(1) FLOW_SOURCES="$(FLOW_SOURCES)" $(YOSYS) -c flow/lib/synth.tcl > $$($(1)_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/synth.log; echo "flow: $(1) synth failed"; exit 1; }
	@grep '^synth:' $$($(1)_DIR)/logs/synth.log
	@$(FLOW_RECORD) end $$($(1)_DIR) synth

$$($(1)_DIR)/floorplan.hash: $$($(1)_DIR)/synth.v flow-force
	+@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(FLOW_STAMP) $$@ \
	  $$< $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_SETUP)
$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.hash
	$$(call flow_openroad,$(1),floorplan)

$$($(1)_DIR)/place.hash: $$($(1)_DIR)/floorplan.odb flow-force
	+@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(FLOW_STAMP) $$@ \
	  $$< $(FLOW_LIB) flow/lib/place.tcl flow/$(1)/place.tcl $$($(1)_SETUP)
$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.hash
	$$(call flow_openroad,$(1),place)

$$($(1)_DIR)/cts.hash: $$($(1)_DIR)/place.odb flow-force
	+@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(FLOW_STAMP) $$@ \
	  $$< $(FLOW_LIB) flow/lib/cts.tcl flow/lib/scan_reorder.tcl flow/$(1)/place.tcl flow/$(1)/clock.tcl $$($(1)_SETUP)
$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.hash
	$$(call flow_openroad,$(1),cts)

$$(eval $$(call flow_routing_stage,$(1),groute,cts,flow/$(1)/place.tcl flow/$(1)/route.tcl $$($(1)_SETUP)))
$$(eval $$(call flow_routing_stage,$(1),route,groute,flow/$(1)/place.tcl flow/$(1)/route.tcl $$($(1)_SETUP)))
$$(eval $$(call flow_routing_stage,$(1),final,route,$$($(1)_SETUP)))
$$(eval $$(call flow_routing_stage,$(1),eco,final,$$($(1)_DIR)/final.spef flow/lib/final.tcl flow/lib/vt.tcl flow/$(1)/place.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl $$($(1)_SETUP)))
$$(eval $$(call flow_swap_stage,$(1),$$($(1)_SETUP),eco))
$$(eval $$(call flow_stream,$(1),,,fake.*,$(FLOW_SIGNED_STAGE)))

# Draw each stage's layout from its DEF
$$($(1)_DIR)/floorplan.png: $$($(1)_DIR)/floorplan.odb flow/lib/picture.py
	@$(KLAYOUT) -zz -r flow/lib/picture.py -rd source=$$($(1)_DIR)/floorplan.def \
	  -rd lefs="$(FLOW_PLATFORM_LEFS)" -rd png=$$@ -rd layers="OUTLINE M5 M6 M4.PIN" 2>/dev/null
$$($(1)_DIR)/place.png: $$($(1)_DIR)/place.odb flow/lib/picture.py
	@$(KLAYOUT) -zz -r flow/lib/picture.py -rd source=$$($(1)_DIR)/place.def \
	  -rd lefs="$(FLOW_PLATFORM_LEFS)" -rd png=$$@ -rd layers="OUTLINE M4.PIN" 2>/dev/null
$$($(1)_DIR)/%.png: $$($(1)_DIR)/%.odb flow/lib/picture.py
	@$(KLAYOUT) -zz -r flow/lib/picture.py -rd source=$$($(1)_DIR)/$$*.def \
	  -rd lefs="$(FLOW_PLATFORM_LEFS)" -rd png=$$@ -rd layers="OUTLINE M2 M3 M4 M5 M6" 2>/dev/null
endef

$(foreach level,$(FLOW_BLOCKS),$(eval $(call flow_level,$(level))))

# Gate of every landing: synthesis, floorplan and placement of the partition,
# whose stages stop on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply
.PHONY: fc_partition-gpl
fc_partition-gpl:
	@start=$$(date +%s); $(MAKE) --no-print-directory fc_partition-place \
	  && echo "gate: fc_partition passed in $$(( $$(date +%s) - start )) s"

# Run the floorplan stage on a bad input and pass only when the named check
# stops it. $(1) case, $(2) environment, $(3) regular expression of the log.
GATE_BAD_DIR := $(FLOW_BUILD)/gate_bad
define gate_bad_case
.PHONY: fc_partition-gpl-bad-$(1)
fc_partition-gpl-bad-$(1): $(FLOW_BUILD)/fc_partition/synth.v
	@echo "gate: fc_partition floorplan with $(1)"
	@mkdir -p $(GATE_BAD_DIR)/$(1)/fc_partition/logs
	@cp $$< $(GATE_BAD_DIR)/$(1)/fc_partition/synth.v
	@if FLOW_BUILD=$(GATE_BAD_DIR)/$(1) FLOW_BLOCK=fc_partition FLOW_STAGE=floorplan $(2) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/lib/stage.tcl \
	  > $(GATE_BAD_DIR)/$(1)/fc_partition/logs/floorplan.log 2>&1; then \
	  echo "gate: the floorplan passed with $(1)"; exit 1; fi
	@grep '^check:' $(GATE_BAD_DIR)/$(1)/fc_partition/logs/floorplan.log | head -8
	@grep -Eq '$(3)' $(GATE_BAD_DIR)/$(1)/fc_partition/logs/floorplan.log \
	  || { echo "gate: the floorplan failed with $(1), but not with '$(3)'"; exit 1; }
	@echo "gate: $(1) stopped the floorplan as expected"
endef

$(eval $(call gate_bad_case,unconstrained,FLOW_EXTRA_SDC=tests/cases/gate_unconstrained_output.sdc,^check: endpoints FAILED: 1 unconstrained endpoints))
$(eval $(call gate_bad_case,missing-pin,FLOW_EXTRA_SDC=tests/cases/gate_missing_pin.sdc,^check: constraints FAILED: .* gate_missing_pin\.sdc))
$(eval $(call gate_bad_case,macro-off-grid,FLOW_FLOORPLAN_HOOK=tests/cases/gate_macro_off_grid.tcl,^check: macros FAILED: 1 illegal macro))
$(eval $(call gate_bad_case,open-supply,FLOW_FLOORPLAN_HOOK=tests/cases/gate_open_supply.tcl,^check: supplies FAILED: 1 unconnected supply pins))

.PHONY: fc_partition-gpl-bad
fc_partition-gpl-bad: fc_partition-gpl-bad-unconstrained fc_partition-gpl-bad-missing-pin \
  fc_partition-gpl-bad-macro-off-grid fc_partition-gpl-bad-open-supply
