# tomah_fc top level: flow stages, power sources and floorplan checks

FLOW_BUILD ?= build
PYTHON ?= python3

# Stages of the top, with the partition's abstract and the monitor's views as inputs
$(eval $(call flow_level,tomah_fc))
tomah_fc_SETUP += flow/tomah_fc/pdn.tcl views/die_monitor.lef views/die_monitor.lib $(FLOW_BUILD)/fc_partition/fc_partition.lef
$(FLOW_BUILD)/tomah_fc/floorplan.hash: $(FLOW_BUILD)/fc_partition/fc_partition.lef

# Bump feed points for the configuration's [power] table
.PHONY: tomah_fc-bumps
tomah_fc-bumps: flow/tomah_fc/bump_sources.toml
flow/tomah_fc/bump_sources.toml: $(FLOW_BUILD)/tomah_fc/floorplan.odb flow/tomah_fc/bump_sources.tcl
	BUMP_DATABASE=$< BUMP_OUTPUT=$@ $(OPENROAD) -exit -no_init flow/tomah_fc/bump_sources.tcl | grep '^bumps:'

# Floorplan and scan targets on the placed partition and the top
CHECK_PARTITION_DB ?= $(FLOW_BUILD)/fc_partition/place.odb
CHECK_TOP_DB ?= $(FLOW_BUILD)/tomah_fc/floorplan.odb
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_BAD_ITEMS := partition:utilization partition:macro_orientations partition:pin_side partition:scan_chains \
  top:partition_orientations top:channels top:partition_pins top:keepout top:port_sides top:port_pitch top:scan_chains

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --partition $(CHECK_PARTITION_DB) --top $(CHECK_TOP_DB)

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
