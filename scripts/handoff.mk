# Hand-off of both levels

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
# The signed layouts of both levels and the partition views that sign-off reads
HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_VIEWS ?= $(signoff_VIEWS)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := fc_partition tomah_fc
HANDOFF_MODES := func shift bist
HANDOFF_THREADS ?= 1
HANDOFF_STAMP := sh flow/lib/stamp.sh
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.csv

# Files of one level, as LEVEL:KIND:PATH inside the hand-off folder. The flow
# extracts one corner (the platform has one rule set), so one SPEF serves all
# three timing corners.
handoff_entries = $(1):database:$(1)/$(1).odb $(1):gds:$(1)/$(1).gds $(1):lef:$(1)/$(1).lef \
  $(1):liberty_ss:$(1)/$(1)_slow.lib $(1):liberty_tt:$(1)/$(1)_typical.lib $(1):liberty_ff:$(1)/$(1)_fast.lib \
  $(1):netlist:$(1)/$(1).v $(1):spef:$(1)/$(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(1):sdc_$(mode):$(1)/$(1)_$(mode).sdc)
# The monitor's black-box views are committed sources, not the output of a stage.
HANDOFF_ENTRIES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_entries,$(level))) \
  die_monitor:lef:die_monitor/die_monitor.lef:source die_monitor:liberty:die_monitor/die_monitor.lib:source \
  die_monitor:model:die_monitor/die_monitor.v:source
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_DIR)/$(word 3,$(subst :, ,$(entry))))

.PHONY: handoff handoff-bad handoff-force
handoff-force:

# Copy a file into the hand-off on every call. $(1) target, $(2) source,
# $(3) the prerequisite whose rule makes the source
define handoff_copy
$(1): $(3) handoff-force
	@mkdir -p $$(@D)
	@cp $(strip $(2)) $$@.partial
	@mv $$@.partial $$@
	@echo "handoff: $$@ from $(strip $(2))"
endef

# Signed databases, layouts, netlists and extractions of both levels
$(foreach level,$(HANDOFF_LEVELS),$(foreach suffix,odb v spef,$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).$(suffix),\
  $(HANDOFF_BUILD)/$(level)/$(FLOW_SIGNED_STAGE).$(suffix),$(HANDOFF_BUILD)/$(level)/$(FLOW_SIGNED_STAGE).odb))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).gds,\
  $(HANDOFF_BUILD)/$(level)/$(FLOW_SIGNED_STAGE).gds,$(HANDOFF_BUILD)/$(level)/$(FLOW_SIGNED_STAGE).gds)))

# Partition views, the ones that sign-off reads
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/fc_partition/$(notdir $(view)),$(view),$(view))))

# Black-box views of the die monitor
$(foreach source,views/die_monitor.lef views/die_monitor.lib rtl/models/die_monitor.v,\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/die_monitor/$(notdir $(source)),$(source),$(source))))

# Top views, written as the partition's are: one OpenROAD session a view, from
# the signed layout, without driving cells. Sessions rerun only when the
# content of their inputs changes.
HANDOFF_TOP_DATABASE := $(HANDOFF_BUILD)/tomah_fc/$(FLOW_SIGNED_STAGE).odb
HANDOFF_TOP_VIEW_DIR := $(HANDOFF_WORK)/tomah_fc_views
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_VIEW_DIR)/tomah_fc.lef \
  $(foreach view,slow typical fast,$(HANDOFF_TOP_VIEW_DIR)/tomah_fc_$(view).lib)
handoff_view = $(patsubst tomah_fc_%.lib,%,$(patsubst tomah_fc.lef,lef,$(notdir $(1))))

$(HANDOFF_TOP_VIEW_DIR)/views.hash: $(HANDOFF_TOP_DATABASE) $(HANDOFF_VIEWS) handoff-force
	@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(HANDOFF_STAMP) $@ $(HANDOFF_TOP_DATABASE) $(FLOW_LIB) flow/lib/views.tcl \
	  flow/tomah_fc/setup.tcl constraints/tomah_fc/flow.sdc constraints/tomah_fc/common.sdc \
	  views/die_monitor.lef views/die_monitor.lib $(HANDOFF_VIEWS)

# The top's setup reads the sign-off views of the partition only at the ECO
# stage, so each session runs as that stage.
$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP_VIEW_DIR)/views.hash
	@echo "handoff: tomah_fc view $(call handoff_view,$@) from $(HANDOFF_TOP_DATABASE)"
	@FLOW_BUILD=$(HANDOFF_BUILD) FLOW_STAGE=eco FLOW_THREADS=$(HANDOFF_THREADS) VIEWS_BLOCK=tomah_fc \
	  VIEWS_VIEW=$(call handoff_view,$@) VIEWS_DATABASE=$(HANDOFF_TOP_DATABASE) VIEWS_DIR=$(HANDOFF_TOP_VIEW_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/lib/views.tcl \
	  > $(HANDOFF_WORK)/views_tomah_fc_$(call handoff_view,$@).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_tomah_fc_$(call handoff_view,$@).log; echo "handoff: tomah_fc view failed"; exit 1; }
	@rm -f $(HANDOFF_TOP_VIEW_DIR)/tomah_fc_$(call handoff_view,$@).spef
	@grep '^views: .*\.l[ei][fb]$$' $(HANDOFF_WORK)/views_tomah_fc_$(call handoff_view,$@).log

$(foreach view,$(HANDOFF_TOP_VIEWS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/tomah_fc/$(notdir $(view)),$(view),$(view))))

# Constraints of every mode, written from the signed layout with every corner
# loaded, so that each port budget names the register that sign-off takes
# for the mean clock arrival. $(1) level, $(2) more inputs of the level
define handoff_constraints
$(HANDOFF_WORK)/$(1)_sdc.hash: $(HANDOFF_BUILD)/$(1)/$(FLOW_SIGNED_STAGE).odb $(2) handoff-force
	@echo "$(FLOW_VT) $(FLOW_TOOLS)" | $(HANDOFF_STAMP) $$@ $(HANDOFF_BUILD)/$(1)/$(FLOW_SIGNED_STAGE).odb \
	  $(HANDOFF_BUILD)/$(1)/$(FLOW_SIGNED_STAGE).spef $(FLOW_LIB) scripts/handoff_sdc.tcl /opt/signoff/sdc.tcl \
	  flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc) $(2)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_WORK)/$(1)_sdc.hash
	@echo "handoff: $(1) constraints $$(patsubst $(1)_%.sdc,%,$$(@F))"
	@FLOW_BUILD=$(HANDOFF_BUILD) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_BLOCK=$(1) HANDOFF_MODE=$$(patsubst $(1)_%.sdc,%,$$(@F)) \
	  HANDOFF_DATABASE=$(HANDOFF_BUILD)/$(1)/$(FLOW_SIGNED_STAGE).odb HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(FLOW_SIGNED_STAGE).spef \
	  HANDOFF_SDC=$$@ $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$$(basename $$(@F)).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$$(basename $$(@F)).log; echo "handoff: $(1) constraints failed"; exit 1; }
	@grep '^handoff: ' $(HANDOFF_WORK)/$$(basename $$(@F)).log
endef
$(eval $(call handoff_constraints,fc_partition,))
$(eval $(call handoff_constraints,tomah_fc,views/die_monitor.lib $(HANDOFF_VIEWS)))

# Check every file and write the manifest
handoff: $(HANDOFF_FILES)
	@$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_DIR) --stage $(FLOW_SIGNED_STAGE) \
	  --output $(HANDOFF_MANIFEST) $(HANDOFF_ENTRIES)

# A hand-off of two good views must pass. An empty netlist, a missing layout
# and a view left from an earlier run must each stop the manifest.
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_BAD_VIEWS := fc_partition:lef:fc_partition/fc_partition.lef fc_partition:liberty_tt:fc_partition/fc_partition_typical.lib
HANDOFF_BAD_EMPTY := ^FAIL tomah_fc netlist: tomah_fc/tomah_fc\.v is empty$$
HANDOFF_BAD_MISSING := ^FAIL fc_partition gds: fc_partition/fc_partition\.gds is missing$$
HANDOFF_BAD_UNLISTED := ^FAIL fc_partition: fc_partition/fc_partition_typical\.lib is not in the hand-off list$$
handoff_case = $(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_BAD) --stage swap --output $(CHECKS_BUILD)/$(1).csv $(2)
handoff-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(call handoff_case,handoff_good,$(HANDOFF_BAD_VIEWS))
	$(call expect_failure,handoff-bad-empty,$(call handoff_case,handoff_bad,tomah_fc:netlist:tomah_fc/tomah_fc.v),$(HANDOFF_BAD_EMPTY))
	$(call expect_failure,handoff-bad-missing,$(call handoff_case,handoff_bad,$(HANDOFF_BAD_VIEWS) \
	  fc_partition:gds:fc_partition/fc_partition.gds),$(HANDOFF_BAD_MISSING))
	$(call expect_failure,handoff-bad-unlisted,$(call handoff_case,handoff_bad,fc_partition:lef:fc_partition/fc_partition.lef),$(HANDOFF_BAD_UNLISTED))
	@if [ -e $(CHECKS_BUILD)/handoff_bad.csv ]; then echo "handoff-bad: a failed check wrote a manifest"; exit 1; fi
	@echo "handoff-bad: the good hand-off passed and each bad one stopped the manifest"
