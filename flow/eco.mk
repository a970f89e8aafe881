# Release 1.2's functional ECO on release 1.1's signed layouts
#
# Each level's ECO has a folder of its own (ECO_BUILD/LEVEL): the synthesis of
# main's RTL, which is the patch's source and sign-off's reference for
# equivalence, the function stage (flow/lib/function_eco.tcl) on the start's
# swap layout (flow/start.mk), a swap stage from it that repairs timing by
# flavour alone, the views and the GDS. Nothing here writes into the start's
# folder or main's own stage folders, so no stage of release 1.1 runs again.

ECO_BUILD := $(FLOW_BUILD)/eco
# The router repeats exactly only at a fixed thread count, so the ECO stages
# keep theirs whatever THREADS a call names
ECO_THREADS := 8
ECO_PARTITION := $(ECO_BUILD)/fc_partition
ECO_TOP := $(ECO_BUILD)/tomah_fc
ECO_VIEWS := $(ECO_PARTITION)/views


# Synthesis of main's RTL for the patch and for equivalence
$(ECO_PARTITION)/synth.hash: flow-force
	+@printf '%s\n' "$(FLOW_VT)" "$(FLOW_TOOLS)" "$(call flow_rtl,fc_partition)" | $(FLOW_STAMP) $@ \
	  $(call flow_rtl,fc_partition) flow/lib/setup.tcl flow/lib/synth.tcl flow/fc_partition/setup.tcl
$(ECO_PARTITION)/synth.v: $(ECO_PARTITION)/synth.hash
	@echo "flow: eco fc_partition synth"
	@$(FLOW_RECORD) begin $(ECO_PARTITION) synth
	@FLOW_BUILD=$(ECO_BUILD) FLOW_BLOCK=fc_partition $(YOSYS) -c flow/lib/synth.tcl > $(ECO_PARTITION)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_PARTITION)/logs/synth.log; echo "flow: eco fc_partition synth failed"; exit 1; }
	@grep '^synth:' $(ECO_PARTITION)/logs/synth.log
	@$(FLOW_RECORD) end $(ECO_PARTITION) synth

$(ECO_TOP)/synth.hash: flow-force
	+@printf '%s\n' "$(FLOW_VT)" "$(FLOW_TOOLS)" | $(FLOW_STAMP) $@ \
	  design.json $(call flow_rtl,tomah_fc) flow/lib/setup.tcl flow/tomah_fc/synth.tcl flow/tomah_fc/setup.tcl
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.hash
	@echo "flow: eco tomah_fc synth"
	@$(FLOW_RECORD) begin $(ECO_TOP) synth
	@FLOW_BUILD=$(ECO_BUILD) $(YOSYS) -c flow/tomah_fc/synth.tcl > $(ECO_TOP)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/synth.log; echo "flow: eco tomah_fc synth failed"; exit 1; }
	@grep '^synth:' $(ECO_TOP)/logs/synth.log
	@$(FLOW_RECORD) end $(ECO_TOP) synth

# The function stage of one level. $(1) level, $(2) the start's level
# folder, $(3) more inputs
ECO_FUNCTION_LIB := $(FLOW_LIB) flow/lib/function_eco.tcl flow/lib/function_patch.py flow/lib/eco_route.tcl \
  flow/lib/vt.tcl flow/lib/final.tcl
define eco_function_stage
$$(ECO_BUILD)/$(1)/function.hash: $$(ECO_BUILD)/$(1)/synth.v flow-force
	+@echo "$$(FLOW_VT) $$(FLOW_TOOLS)" | $$(FLOW_STAMP) $$@ $$< $(2)/swap.odb $(2)/swap.spef $(2)/swap.v \
	  $(2)/synth.v $$(ECO_FUNCTION_LIB) flow/$(1)/function.tcl flow/$(1)/place.tcl flow/$(1)/route.tcl \
	  $$($(1)_SETUP) $(3)
$$(ECO_BUILD)/$(1)/function.odb: $$(ECO_BUILD)/$(1)/function.hash
	@echo "flow: eco $(1) function"
	@$$(FLOW_RECORD) begin $$(ECO_BUILD)/$(1) function
	@FLOW_BUILD=$$(ECO_BUILD) FLOW_THREADS=$$(ECO_THREADS) FLOW_BLOCK=$(1) FUNCTION_START=$(2)/swap FUNCTION_START_SYNTH=$(2)/synth.v \
	  $$(OPENROAD) -exit -no_init -threads $$(ECO_THREADS) flow/lib/function_eco.tcl \
	  > $$(ECO_BUILD)/$(1)/logs/function.log 2>&1 \
	  || { tail -20 $$(ECO_BUILD)/$(1)/logs/function.log; rm -f $$(ECO_BUILD)/$(1)/function.hash; echo "flow: eco $(1) function failed"; exit 1; }
	@FLOW_BUILD=$$(ECO_BUILD) FLOW_THREADS=$$(ECO_THREADS) FLOW_BLOCK=$(1) FLOW_STAGE=function $$(OPENROAD) -exit -no_init -threads $$(ECO_THREADS) \
	  flow/lib/report.tcl >> $$(ECO_BUILD)/$(1)/logs/function.log 2>&1 \
	  || { tail -20 $$(ECO_BUILD)/$(1)/logs/function.log; echo "flow: eco $(1) function report failed"; exit 1; }
	@grep -E '^(patch|function|eco|check|stage):' $$(ECO_BUILD)/$(1)/logs/function.log | grep -v '^function: added\|^patch: cell'
	@$$(FLOW_RECORD) end $$(ECO_BUILD)/$(1) function $$(ECO_THREADS)

# Flavour swaps on the routed ECO, which keep every wire
$$(ECO_BUILD)/$(1)/swap.hash: $$(ECO_BUILD)/$(1)/function.odb flow-force
	+@echo "function $$(FLOW_VT) $$(FLOW_TOOLS)" | $$(FLOW_STAMP) $$@ $$< $$(ECO_BUILD)/$(1)/function.spef $$(FLOW_LIB) \
	  flow/lib/swap.tcl flow/lib/vt.tcl flow/lib/final.tcl flow/$(1)/swap.tcl $$($(1)_SETUP) $(3)
$$(ECO_BUILD)/$(1)/swap.odb: $$(ECO_BUILD)/$(1)/swap.hash
	@echo "flow: eco $(1) swap from function"
	@$$(FLOW_RECORD) begin $$(ECO_BUILD)/$(1) swap
	@FLOW_BUILD=$$(ECO_BUILD) FLOW_THREADS=$$(ECO_THREADS) FLOW_BLOCK=$(1) FLOW_SWAP_FROM=function $$(OPENROAD) -exit -no_init -threads $$(ECO_THREADS) \
	  flow/lib/swap.tcl > $$(ECO_BUILD)/$(1)/logs/swap.log 2>&1 \
	  || { tail -20 $$(ECO_BUILD)/$(1)/logs/swap.log; rm -f $$(ECO_BUILD)/$(1)/swap.hash; echo "flow: eco $(1) swap failed"; exit 1; }
	@FLOW_BUILD=$$(ECO_BUILD) FLOW_THREADS=$$(ECO_THREADS) FLOW_BLOCK=$(1) FLOW_STAGE=swap $$(OPENROAD) -exit -no_init -threads $$(ECO_THREADS) \
	  flow/lib/report.tcl >> $$(ECO_BUILD)/$(1)/logs/swap.log 2>&1 \
	  || { tail -20 $$(ECO_BUILD)/$(1)/logs/swap.log; echo "flow: eco $(1) swap report failed"; exit 1; }
	@grep -E '^(swap|vt|check|stage):' $$(ECO_BUILD)/$(1)/logs/swap.log
	@$$(FLOW_RECORD) end $$(ECO_BUILD)/$(1) swap $$(ECO_THREADS)
endef

tomah_fc_SETUP_ECO := flow/tomah_fc/setup.tcl flow/tomah_fc/pdn.tcl constraints/tomah_fc/flow.sdc \
  constraints/tomah_fc/common.sdc views/die_monitor.lef views/die_monitor.lib

# The partition's views from its ECO, which the top's ECO and sign-off read
$(eval $(call partition_view_set,eco,$(ECO_VIEWS),$(ECO_PARTITION)/swap.odb,$(ECO_PARTITION)))

$(eval $(call eco_function_stage,fc_partition,$(START_PARTITION)))
$(eval $(call eco_function_stage,tomah_fc,$(START_TOP),$(tomah_fc_SETUP_ECO) $(eco_VIEWS)))

# Stream both levels, the top with the partition's ECO inside
$(eval $(call flow_stream,eco/fc_partition,,,fake.*,swap))
$(eval $(call flow_stream,eco/tomah_fc,views/die_monitor.lef $(ECO_VIEWS)/fc_partition.lef,$(ECO_PARTITION)/swap.gds,fake.*|die_monitor,swap))

# Draw the ECO layouts
$(ECO_BUILD)/%.png: $(ECO_BUILD)/%.odb flow/lib/picture.py
	@$(KLAYOUT) -zz -r flow/lib/picture.py -rd source=$(ECO_BUILD)/$*.def -rd size=800 \
	  -rd lefs="$(FLOW_PLATFORM_LEFS) views/die_monitor.lef $(ECO_VIEWS)/fc_partition.lef" -rd png=$@ \
	  -rd layers="OUTLINE M2 M3 M4 M5 M6" 2>/dev/null

.PHONY: eco-partition eco-top eco-partition-views
eco-partition: $(ECO_PARTITION)/swap.gds
eco-partition-views: $(eco_VIEWS)
eco-top: $(ECO_TOP)/swap.gds
