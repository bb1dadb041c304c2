# ----------------------------------------------------------------------------
# handoff.mk : views of the bank for chip integration
# ----------------------------------------------------------------------------

HANDOFF           := $(BUILD)/handoff
HANDOFF_REVISIONS := base revb round revb_round
HANDOFF_SCRIPTS   := flow/lib/run_handoff.tcl flow/lib/common.tcl scripts/read_flat_bank.tcl
HANDOFF_MODEL_SDC := $(HANDOFF)/rowan_dm.model.sdc
HANDOFF_WORK      := $(HANDOFF)/work

# Scan shift is timed at the setup and hold corners only.
SHIFT_CORNERS := ss ff

# ----------------------------------------------------------------------------
# Sources of each revision
# ----------------------------------------------------------------------------

# Revision B changes only the cluster. The top's database and the hub are
# the base ones, and the top's GDS is merged anew with the revised cluster.
HANDOFF_GDS_base            := $(BUILD)/rowan_dm/6_final.gds
HANDOFF_GDS_revb            := $(BUILD)/revb/rowan_dm/6_final.gds

HANDOFF_DIR_base_dm_cluster := $(BUILD)/dm_cluster
HANDOFF_DIR_base_dm_hub     := $(BUILD)/dm_hub
HANDOFF_DIR_base_rowan_dm   := $(BUILD)/rowan_dm
HANDOFF_DIR_revb_dm_cluster := $(BUILD)/revb/dm_cluster
HANDOFF_DIR_revb_dm_hub     := $(BUILD)/dm_hub
HANDOFF_DIR_revb_rowan_dm   := $(BUILD)/rowan_dm

# Metal revision 1 (A1 and B1) changes the hub and the top's own layout in
# metal, on either cluster.
HANDOFF_GDS_round                 := $(ROUND)/rowan_dm/6_final.gds
HANDOFF_GDS_revb_round            := $(ROUND_B)/rowan_dm/6_final.gds
HANDOFF_DIR_round_dm_cluster      := $(BUILD)/dm_cluster
HANDOFF_DIR_round_dm_hub          := $(ROUND)/dm_hub
HANDOFF_DIR_round_rowan_dm        := $(ROUND)/rowan_dm
HANDOFF_DIR_revb_round_dm_cluster := $(REVB)/dm_cluster
HANDOFF_DIR_revb_round_dm_hub     := $(ROUND)/dm_hub
HANDOFF_DIR_revb_round_rowan_dm   := $(ROUND)/rowan_dm

# The ID register of each product, and the spare-use reports of metal
# revision 1
HANDOFF_ID_base       := 0x524D0100
HANDOFF_ID_revb       := 0x524D0100
HANDOFF_ID_round      := 0x524D0101
HANDOFF_ID_revb_round := 0x524D0101
HANDOFF_SPARES_round      := $(ROUND)/dm_hub/reports/eco.spares.rpt $(ROUND)/rowan_dm/reports/eco.spares.rpt
HANDOFF_SPARES_revb_round := $(HANDOFF_SPARES_round)

# Partition views of a revision, as block_views of the top's setup lists them
handoff_views     = $(foreach block,$(PARTITIONS),$(block) $(HANDOFF_DIR_$(1)_$(block))/views)
handoff_lefs      = $(foreach block,$(PARTITIONS),$(HANDOFF_DIR_$(1)_$(block))/views/$(block).lef)
handoff_libraries = $(foreach block,$(PARTITIONS),$(HANDOFF_DIR_$(1)_$(block))/views/$(block)_$(2).lib)

HANDOFF_FILES := rowan_dm.gds rowan_dm.lef \
                 $(foreach corner,$(CORNERS),rowan_dm_$(corner).lib rowan_dm_$(corner).sdc) \
                 $(foreach corner,$(SHIFT_CORNERS),rowan_dm_shift_$(corner).lib rowan_dm_shift_$(corner).sdc) \
                 $(foreach level,$(LAYOUT_LEVELS),$(level).v $(level).spef) \
                 rowan_dm.func.sdc rowan_dm.shift.sdc

# Shift views of the partitions, for the top's shift models
handoff_shift_views = $(foreach block,$(PARTITIONS),$(block) $(HANDOFF_WORK)/$(1)/shift_views)
handoff_shift_libraries = $(foreach block,$(PARTITIONS),$(HANDOFF_WORK)/$(1)/shift_views/$(block)_$(2).lib)

# Netlists and parasitics of the flat bank of a revision
handoff_flat = $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF)/$(1)/$(level).v $(HANDOFF)/$(1)/$(level).spef)

# One view in one session: revision, log name, then the session's settings.
define run_handoff
	@mkdir -p $(HANDOFF)/$(1)/logs
	@echo "handoff: $(1) $(2)"
	@if $(3) FLOW_HOME=$(FLOW_HOME) OUTPUT=$$@ \
	    $$(PNR) $$(PNR_FLAGS) flow/lib/run_handoff.tcl > $(HANDOFF)/$(1)/logs/$(2).log 2>&1; \
	then status=0; else status=$$$$?; fi; \
	if [ $$$$status -ne 0 ]; then tail -30 $(HANDOFF)/$(1)/logs/$(2).log; exit $$$$status; fi
endef

# ----------------------------------------------------------------------------
# Constraints of the timing models
# ----------------------------------------------------------------------------

# As for the partitions, the driving cell is left out, because the model
# would count it into every input arc.
$(HANDOFF_MODEL_SDC): $(SDC_rowan_dm)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define model_shift_sdc_rule
$(HANDOFF_WORK)/$(1).model.shift.sdc: $(SHIFT_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call model_shift_sdc_rule,$(level))))

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

define handoff_rules
$(HANDOFF)/$(1)/rowan_dm.gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/rowan_dm.lef: $(HANDOFF_DIR_$(1)_rowan_dm)/5_route.odb $(call handoff_lefs,$(1)) \
    $(HANDOFF_SCRIPTS) flow/rowan_dm/setup.tcl
$(call run_handoff,$(1),lef,VIEW=lef LEVEL=rowan_dm BUILD_DIR=$(HANDOFF_DIR_$(1)_rowan_dm) \
    PARTITION_VIEWS='$(call handoff_views,$(1))')

$(foreach corner,$(CORNERS),
$(HANDOFF)/$(1)/rowan_dm_$(corner).lib: $(HANDOFF_DIR_$(1)_rowan_dm)/5_route.odb $(HANDOFF_MODEL_SDC) \
    $(call handoff_lefs,$(1)) $(call handoff_libraries,$(1),$(corner)) $(HANDOFF_SCRIPTS) \
    flow/rowan_dm/setup.tcl $(SIGNOFF_HOME)/sdc.tcl
$(call run_handoff,$(1),liberty_$(corner),VIEW=liberty CORNER=$(corner) SDC=$(HANDOFF_MODEL_SDC) LEVEL=rowan_dm \
    BUILD_DIR=$(HANDOFF_DIR_$(1)_rowan_dm) PARTITION_VIEWS='$(call handoff_views,$(1))')
)

# Shift mode, scan_en at 1, opens the engine clock gates and joins the
# chains, so the func views cannot time scan_in and scan_out. The partitions
# get shift views of their own, and the top's shift models read them.
$(foreach corner,$(SHIFT_CORNERS),
$(foreach block,$(PARTITIONS),
$(HANDOFF_WORK)/$(1)/shift_views/$(block)_$(corner).lib: $(HANDOFF_DIR_$(1)_$(block))/5_route.odb \
    $(HANDOFF_WORK)/$(block).model.shift.sdc $(HANDOFF_SCRIPTS) flow/$(block)/setup.tcl $(SIGNOFF_HOME)/sdc.tcl
$(call run_handoff,$(1),shift_$(block)_$(corner),VIEW=liberty CORNER=$(corner) SDC=$(HANDOFF_WORK)/$(block).model.shift.sdc \
    LEVEL=$(block) BUILD_DIR=$(HANDOFF_DIR_$(1)_$(block)))
)

$(HANDOFF)/$(1)/rowan_dm_shift_$(corner).lib: $(HANDOFF_DIR_$(1)_rowan_dm)/5_route.odb \
    $(HANDOFF_WORK)/rowan_dm.model.shift.sdc $(HANDOFF_WORK)/$(1)/shift_views/lefs.done \
    $(call handoff_shift_libraries,$(1),$(corner)) $(HANDOFF_SCRIPTS) flow/rowan_dm/setup.tcl $(SIGNOFF_HOME)/sdc.tcl
$(call run_handoff,$(1),liberty_shift_$(corner),VIEW=liberty CORNER=$(corner) SDC=$(HANDOFF_WORK)/rowan_dm.model.shift.sdc \
    LEVEL=rowan_dm LIBRARY=rowan_dm_shift_$(corner) BUILD_DIR=$(HANDOFF_DIR_$(1)_rowan_dm) \
    PARTITION_VIEWS='$(call handoff_shift_views,$(1))')
)

$(HANDOFF_WORK)/$(1)/shift_views/lefs.done: $(call handoff_lefs,$(1))
	@mkdir -p $$(@D)
	cp $$^ $$(@D)
	touch $$@

# Constraints that go with each model, from the flat bank of the revision
$(foreach corner,$(CORNERS),
$(HANDOFF)/$(1)/rowan_dm_$(corner).sdc: $(SDC_rowan_dm) $(call handoff_flat,$(1)) \
    $(HANDOFF_SCRIPTS) $(SIGNOFF_HOME)/sdc.tcl
$(call run_handoff,$(1),constraints_$(corner),VIEW=constraints CORNER=$(corner) SDC=$(SDC_rowan_dm) \
    LEVEL=rowan_dm BUILD_DIR=$(HANDOFF_DIR_$(1)_rowan_dm) HANDOFF_NETLISTS=$(HANDOFF)/$(1))
)

$(foreach corner,$(SHIFT_CORNERS),
$(HANDOFF)/$(1)/rowan_dm_shift_$(corner).sdc: $(SHIFT_SDC_rowan_dm) $(call handoff_flat,$(1)) \
    $(HANDOFF_SCRIPTS) $(SIGNOFF_HOME)/sdc.tcl
$(call run_handoff,$(1),constraints_shift_$(corner),VIEW=constraints CORNER=$(corner) SDC=$(SHIFT_SDC_rowan_dm) \
    LEVEL=rowan_dm BUILD_DIR=$(HANDOFF_DIR_$(1)_rowan_dm) HANDOFF_NETLISTS=$(HANDOFF)/$(1))
)

$(foreach level,$(LAYOUT_LEVELS),
$(HANDOFF)/$(1)/$(level).v: $(HANDOFF_DIR_$(1)_$(level))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(level).spef: $(HANDOFF_DIR_$(1)_$(level))/6_final.odb $(HANDOFF_SCRIPTS) flow/$(level)/setup.tcl \
    $(if $(filter rowan_dm,$(level)),$(call handoff_lefs,$(1)))
$(call run_handoff,$(1),spef_$(level),VIEW=spef LEVEL=$(level) BUILD_DIR=$(HANDOFF_DIR_$(1)_$(level)) \
    PARTITION_VIEWS='$(if $(filter rowan_dm,$(level)),$(call handoff_views,$(1)))')
)

$(HANDOFF)/$(1)/rowan_dm.func.sdc: $(SDC_rowan_dm)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/rowan_dm.shift.sdc: $(SHIFT_SDC_rowan_dm)
	@mkdir -p $$(@D)
	cp $$< $$@

# Rewritten only when a size, a sum, a figure or the commit has changed. The
# manifest also records the product's ID, the cluster's loop slack, for
# revision B the ECO's added and moved cells from the cluster's final layout
# summary, and for metal revision 1 the spares that its ECO took.
$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	@$(PYTHON) scripts/handoff_manifest.py --revision $(1) --out $$@ \
	    --cluster-summary $(HANDOFF_DIR_$(1)_dm_cluster)/reports/6_final.summary.rpt \
	    $(if $(filter revb revb_round,$(1)),--eco) --id $(HANDOFF_ID_$(1)) \
	    $(addprefix --spare-use ,$(HANDOFF_SPARES_$(1))) $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES))

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt
.PHONY: handoff-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))

.PHONY: handoff
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
