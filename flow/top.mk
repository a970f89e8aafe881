# tomah_fc top level: flow stages, power sources and floorplan checks

FLOW_BUILD ?= build
PYTHON ?= python3

# Partition views. The top's flow times the partitions by views of the routed
# and filled partition: a top balanced to the views of the partition's clock
# stage (run T5) read clock latency and hold that the routed partition no
# longer had, and its abstract's implant obstructions differed from the final
# one (runs/first-signoff.rst). Sign-off takes the views of the partition that
# it signs. Each set follows its database through the partition's own stage
# chain, so that a stale database is never read. CI takes the flow views from
# the placed partition, to stay within its time.
PARTITION_DIR := $(FLOW_BUILD)/fc_partition
PARTITION_FLOW_VIEW_SOURCE ?= $(PARTITION_DIR)/final.odb
PARTITION_VIEW_SOURCE ?= $(PARTITION_DIR)/$(FLOW_SIGNED_STAGE).odb
VIEW_THREADS ?= 1
view_name = $(patsubst fc_partition_%.lib,%,$(patsubst fc_partition.lef,lef,$(notdir $(1))))

# Write each view in an OpenROAD session of its own, with one corner loaded.
# $(1) set name, $(2) folder, $(3) source database, $(4) the level folder
# that keeps the logs and the stage record (the partition's by default)
define partition_view_set
$(1)_VIEWS := $(2)/fc_partition.lef $$(foreach view,slow typical fast,$(2)/fc_partition_$$(view).lib)

$(2)/views.hash: $(3) flow-force
	+@echo "$(basename $(notdir $(3))) $$(FLOW_VT) $$(FLOW_TOOLS)" | $$(FLOW_STAMP) $$@ $(3) \
	  $$(FLOW_LIB) flow/lib/views.tcl flow/fc_partition/setup.tcl constraints/fc_partition/flow.sdc \
	  constraints/fc_partition/partition.sdc

$$($(1)_VIEWS): $(2)/views.hash
	@echo "flow: fc_partition $(1) view $$(call view_name,$$@) from $(3)"
	@$$(FLOW_RECORD) begin $(or $(4),$$(PARTITION_DIR)) views_$(1)_$$(call view_name,$$@)
	@VIEWS_BLOCK=fc_partition VIEWS_VIEW=$$(call view_name,$$@) VIEWS_DATABASE=$(3) VIEWS_DIR=$(2) FLOW_THREADS=$$(VIEW_THREADS) \
	  $$(OPENROAD) -exit -no_init -threads $$(VIEW_THREADS) flow/lib/views.tcl > $(or $(4),$$(PARTITION_DIR))/logs/views_$(1)_$$(call view_name,$$@).log 2>&1 \
	  || { tail -20 $(or $(4),$$(PARTITION_DIR))/logs/views_$(1)_$$(call view_name,$$@).log; echo "flow: fc_partition $(1) view failed"; exit 1; }
	@grep '^views: .*\.l[ei][fb]$$$$' $(or $(4),$$(PARTITION_DIR))/logs/views_$(1)_$$(call view_name,$$@).log
	@$$(FLOW_RECORD) end $(or $(4),$$(PARTITION_DIR)) views_$(1)_$$(call view_name,$$@) $$(VIEW_THREADS)
endef
$(eval $(call partition_view_set,flow,$(PARTITION_DIR)/views_flow,$(PARTITION_FLOW_VIEW_SOURCE)))
$(eval $(call partition_view_set,signoff,$(PARTITION_DIR)/views,$(PARTITION_VIEW_SOURCE)))
PARTITION_VIEW_DIR := $(PARTITION_DIR)/views_flow
PARTITION_VIEWS := $(flow_VIEWS)

.PHONY: fc_partition-flow-views fc_partition-views
fc_partition-flow-views: $(flow_VIEWS)
fc_partition-views: $(signoff_VIEWS)

# Top synthesis, with the partitions as black boxes
TOP_DIR := $(FLOW_BUILD)/tomah_fc
TOP_SETUP := flow/tomah_fc/setup.tcl flow/tomah_fc/pdn.tcl constraints/tomah_fc/flow.sdc constraints/tomah_fc/common.sdc \
  views/die_monitor.lef views/die_monitor.lib $(PARTITION_VIEWS)

.PHONY: tomah_fc-synth tomah_fc-floorplan tomah_fc-place tomah_fc-cts tomah_fc-groute tomah_fc-route tomah_fc-final tomah_fc-eco tomah_fc-swap
.PHONY: tomah_fc-gds tomah_fc-pictures
tomah_fc-synth: $(TOP_DIR)/synth.v
tomah_fc-floorplan: $(TOP_DIR)/floorplan.odb
tomah_fc-place: $(TOP_DIR)/place.odb
tomah_fc-cts: $(TOP_DIR)/cts.odb
tomah_fc-groute: $(TOP_DIR)/groute.odb
tomah_fc-route: $(TOP_DIR)/route.odb
tomah_fc-final: $(TOP_DIR)/final.odb
tomah_fc-eco: $(TOP_DIR)/eco.odb
tomah_fc-swap: $(TOP_DIR)/swap.odb
tomah_fc-gds: $(TOP_DIR)/swap.gds
tomah_fc-pictures: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png $(TOP_DIR)/swap.png $(TOP_DIR)/die.png

$(TOP_DIR)/synth.hash: flow-force
	+@printf '%s\n' "$(FLOW_VT)" "$(FLOW_TOOLS)" | $(FLOW_STAMP) $@ \
	  design.json $(call flow_rtl,tomah_fc) flow/lib/setup.tcl flow/tomah_fc/synth.tcl flow/tomah_fc/setup.tcl
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	@echo "flow: tomah_fc synth"
	@$(FLOW_RECORD) begin $(TOP_DIR) synth
	@$(YOSYS) -c flow/tomah_fc/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/synth.log; echo "flow: tomah_fc synth failed"; exit 1; }
	@grep '^synth:' $(TOP_DIR)/logs/synth.log
	@$(FLOW_RECORD) end $(TOP_DIR) synth

# Floorplan and placement through the partition flow's stage runner
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v $(PARTITION_VIEWS) flow-force
	+@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(FLOW_STAMP) $@ \
	  $< $(FLOW_LIB) flow/lib/floorplan.tcl flow/tomah_fc/floorplan.tcl $(TOP_SETUP)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(call flow_openroad,tomah_fc,floorplan)

$(TOP_DIR)/place.hash: $(TOP_DIR)/floorplan.odb flow-force
	+@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(FLOW_STAMP) $@ \
	  $< $(FLOW_LIB) flow/lib/place.tcl flow/tomah_fc/place.tcl $(TOP_SETUP)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash
	$(call flow_openroad,tomah_fc,place)

# Clock tree, routing and the final layout
$(TOP_DIR)/cts.hash: $(TOP_DIR)/place.odb flow-force
	+@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(FLOW_STAMP) $@ \
	  $< $(FLOW_LIB) flow/lib/cts.tcl flow/lib/scan_reorder.tcl flow/tomah_fc/place.tcl flow/tomah_fc/clock.tcl $(TOP_SETUP)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.hash
	$(call flow_openroad,tomah_fc,cts)

$(eval $(call flow_routing_stage,tomah_fc,groute,cts,flow/tomah_fc/place.tcl flow/tomah_fc/route.tcl $(TOP_SETUP)))
$(eval $(call flow_routing_stage,tomah_fc,route,groute,flow/tomah_fc/place.tcl flow/tomah_fc/route.tcl $(TOP_SETUP)))
$(eval $(call flow_routing_stage,tomah_fc,final,route,$(TOP_SETUP)))
$(eval $(call flow_routing_stage,tomah_fc,eco,final,$(TOP_DIR)/final.spef flow/lib/final.tcl flow/lib/vt.tcl flow/tomah_fc/place.tcl flow/tomah_fc/route.tcl flow/tomah_fc/eco.tcl $(TOP_SETUP) $(signoff_VIEWS)))
$(TOP_DIR)/eco.hash: $(signoff_VIEWS)
# The swap stage starts from the ECO layout, which adds one repeater on a
# scan-enable net and routes only the nets that it touched (run T15). The ECO
# reads its constraints before its extraction, so its port budgets count from
# a register chosen without parasitics (runs/partition-p13.rst); the swap
# stage reads them as sign-off does and changes no wire. TOP_SWAP_FROM=final
# leaves the ECO stage out, as run T14 did.
TOP_SWAP_FROM ?= eco
$(eval $(call flow_swap_stage,tomah_fc,$(TOP_SETUP) $(signoff_VIEWS),$(TOP_SWAP_FROM)))
$(TOP_DIR)/swap.hash: $(signoff_VIEWS)
$(eval $(call flow_stream,tomah_fc,views/die_monitor.lef $(PARTITION_VIEW_DIR)/fc_partition.lef,$(PARTITION_DIR)/$(FLOW_SIGNED_STAGE).gds,fake.*|die_monitor,swap))

# Draw the floorplan and the placement
TOP_PICTURE_LEFS := $(FLOW_PLATFORM_LEFS) views/die_monitor.lef $(PARTITION_VIEW_DIR)/fc_partition.lef
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/lib/picture.py
	@$(KLAYOUT) -zz -r flow/lib/picture.py -rd source=$(TOP_DIR)/$*.def -rd size=800 \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd png=$@ -rd layers="OUTLINE M5 M6 M4.PIN" 2>/dev/null

# Draw the whole die from the merged GDS, partitions' contents included
$(TOP_DIR)/die.png: $(TOP_DIR)/swap.gds flow/lib/picture_gds.py
	@$(KLAYOUT) -zz -r flow/lib/picture_gds.py -rd source=$< -rd size=800 -rd png=$@ 2>/dev/null

# Bump feed points for the top's sign-off configuration, written from the
# built die on every call and replaced only when their content changes
TOP_BUMP_DATABASE ?= $(FLOW_BUILD)/tomah_fc/floorplan.odb
.PHONY: tomah_fc-bumps
tomah_fc-bumps: $(TOP_BUMP_DATABASE)
	@mkdir -p $(TOP_DIR)/logs
	@BUMP_DATABASE=$< BUMP_OUTPUT=$(TOP_DIR)/bumps.toml $(OPENROAD) -exit -no_init flow/tomah_fc/bump_sources.tcl \
	  > $(TOP_DIR)/logs/bumps.log 2>&1 || { tail -5 $(TOP_DIR)/logs/bumps.log; echo "bumps: failed"; exit 1; }
	@grep '^bumps:' $(TOP_DIR)/logs/bumps.log
	@cmp -s $(TOP_DIR)/bumps.toml signoff/tomah_fc.bumps.toml \
	  && echo "bumps: signoff/tomah_fc.bumps.toml is current" \
	  || { cp $(TOP_DIR)/bumps.toml signoff/tomah_fc.bumps.toml; echo "bumps: signoff/tomah_fc.bumps.toml written"; }

# Floorplan and scan targets on the placed partition and the top
CHECK_PARTITION_DB ?= $(FLOW_BUILD)/fc_partition/place.odb
CHECK_TOP_DB ?= $(FLOW_BUILD)/tomah_fc/place.odb
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_BAD_ITEMS := partition:utilization partition:macro_orientations partition:pin_side partition:scan_chains \
  top:partition_orientations top:channels top:partition_pins top:keepout top:port_sides top:port_pitch top:scan_chains

.PHONY: check-floorplan check-floorplan-bad
CHECK_FLOORPLAN_ARGS ?=
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --partition $(CHECK_PARTITION_DB) --top $(CHECK_TOP_DB) $(CHECK_FLOORPLAN_ARGS)

# The check must fail on a floorplan that breaks every rule, and name each broken rule
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/checks
	@if $(PYTHON) scripts/check_floorplan.py --partition $(FLOORPLAN_BAD)/partition.def --top $(FLOORPLAN_BAD)/top.def \
	    --lef $(FLOORPLAN_BAD)/fc_partition.lef > $(FLOW_BUILD)/checks/floorplan_bad.txt; then \
	  cat $(FLOW_BUILD)/checks/floorplan_bad.txt; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@cat $(FLOW_BUILD)/checks/floorplan_bad.txt
	@for item in $(FLOORPLAN_BAD_ITEMS); do \
	  grep -q "^FAIL  $$item " $(FLOW_BUILD)/checks/floorplan_bad.txt \
	    || { echo "check-floorplan-bad: $$item was not failed"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed the bad floorplan on all $(words $(FLOORPLAN_BAD_ITEMS)) items, as expected"
