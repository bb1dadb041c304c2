# ----------------------------------------------------------------------------
# flow.mk : layout stages of every level, floorplan to GDS
# ----------------------------------------------------------------------------

PNR        ?= openroad
IMAGER     ?= openroad
FLOW_HOME  ?= /opt/orfs/flow
PNR_FLAGS  ?= -no_init -no_splash -threads 4 -exit

LAYOUT_LEVELS := dm_cluster dm_hub rowan_dm
PARTITIONS    := dm_cluster dm_hub
CORNERS       := ss tt ff

# Threads of a stage from the clock tree on: 8 for one run at a time, or 4
# for two side by side.
STAGE_THREADS ?= 8

$(foreach level,$(LAYOUT_LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth/synth.v))
$(foreach level,$(LAYOUT_LEVELS),$(eval SDC_$(level) ?= constraints/$(level)$(GRADE_SUFFIX).func.sdc))
$(foreach level,$(LAYOUT_LEVELS),$(eval SHIFT_SDC_$(level) ?= $(firstword $(wildcard constraints/$(level)$(GRADE_SUFFIX).shift.sdc) constraints/$(level).shift.sdc)))

PLACE_LIBRARY := $(addprefix flow/lib/,common.tcl floorplan.tcl scan.tcl spares.tcl run_floorplan.tcl run_place.tcl)
STAGE_LIBRARY := $(addprefix flow/lib/,common.tcl stages.tcl)
TOP_VIEWS     := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block).lef \
                   $(foreach corner,$(CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))

# One stage in one session: LEVEL, the stage's script and its log name.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "layout: $(1) $(3)"
	@start=$$$$(date +%s); \
	if LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) CORNER=$(4) \
	    NETLIST=$$(NETLIST_$(1)) SDC=$(5) SHIFT_SDC=$$(SHIFT_SDC_$(1)) THREADS=$(STAGE_THREADS) \
	    $$(PNR) $$(PNR_FLAGS) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1; \
	then status=0; else status=$$$$?; fi; \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtime.rpt; \
	if [ $$$$status -ne 0 ]; then tail -30 $(BUILD)/$(1)/logs/$(3).log; exit $$$$status; fi
endef

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

# The memories have no layout in the kit. They stay empty cells, which sign-off
# takes as black boxes by their LEF.
ASAP7             := $(FLOW_HOME)/platforms/asap7
MERGE_PYTHON      ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS          := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach memory,fakeram7_64x21 fakeram7_64x28 fakeregfile_128x64,$(ASAP7)/lef/$(memory).lef)
KIT_LAYOUTS       := $(foreach vt,L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_LAYOUTS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/6_final.gds)
EMPTY_CELLS       := fake.*

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define level_rules
$(BUILD)/$(1)/2_floorplan.odb: $$(NETLIST_$(1)) $$(SDC_$(1)) $(PLACE_LIBRARY) flow/$(1)/setup.tcl $(if $(GRADE),flow/$(1)/setup_$(GRADE).tcl) flow/$(1)/floorplan.tcl $(if $(filter rowan_dm,$(1)),$(TOP_VIEWS))
$(call run_stage,$(1),flow/lib/run_floorplan.tcl,2_floorplan,,$$(SDC_$(1)))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/2_floorplan.odb
$(call run_stage,$(1),flow/lib/run_place.tcl,3_place,,$$(SDC_$(1)))

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/3_place.odb
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) STAGE=3_place QT_QPA_PLATFORM=offscreen \
	$$(IMAGER) $$(PNR_FLAGS) flow/lib/run_image.tcl > $(BUILD)/$(1)/logs/place_image.log 2>&1 \
	|| (tail -20 $(BUILD)/$(1)/logs/place_image.log; exit 1)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb $$(SHIFT_SDC_$(1)) $(STAGE_LIBRARY) flow/lib/run_cts.tcl flow/lib/clock_tree.tcl flow/lib/scan.tcl \
    flow/$(1)/clock.tcl $(if $(filter rowan_dm,$(1)),flow/lib/trunk.tcl)
$(call run_stage,$(1),flow/lib/run_cts.tcl,4_cts,,$$(SDC_$(1)))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/4_cts.odb flow/lib/run_route.tcl
$(call run_stage,$(1),flow/lib/run_route.tcl,5_route,,$$(SDC_$(1)))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/5_route.odb flow/lib/run_final.tcl
$(call run_stage,$(1),flow/lib/run_final.tcl,6_final,,$$(SDC_$(1)))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def scripts/merge_gds.py $(if $(filter rowan_dm,$(1)),$(PARTITION_LAYOUTS))
	@echo "layout: $(1) 6_final.gds"
	@$$(MERGE_PYTHON) scripts/merge_gds.py --def $$< --top $(1) --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(if $(filter rowan_dm,$(1)),$(filter %.lef,$(TOP_VIEWS))) \
	    --gds $(KIT_LAYOUTS) $(if $(filter rowan_dm,$(1)),$(PARTITION_LAYOUTS)) \
	    --allow-empty '$(EMPTY_CELLS)' --out $$@ > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/logs/6_final_gds.log; rm -f $$@; exit 1)

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/6_final.def
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	$$(IMAGER) $$(PNR_FLAGS) flow/lib/run_image.tcl > $(BUILD)/$(1)/logs/final_image.log 2>&1 \
	|| (tail -20 $(BUILD)/$(1)/logs/final_image.log; exit 1)

floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
final-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/final.png
check-floorplan-$(1): $(BUILD)/$(1)/3_place.odb
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
	$$(PNR) $$(PNR_FLAGS) scripts/check_floorplan.tcl
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) check-floorplan-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The timing views come from constraints without set_driving_cell, because the
# model would count the driver into every arc.
define view_rules
$(BUILD)/$(1)/views/model.sdc: $$(SDC_$(1))
	@mkdir -p $(BUILD)/$(1)/views
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/5_route.odb flow/lib/run_views.tcl
$(call run_stage,$(1),flow/lib/run_views.tcl,views_lef,,$$(SDC_$(1)))

$(foreach corner,$(CORNERS),
$(BUILD)/$(1)/views/$(1)_$(corner).lib: $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/views/model.sdc flow/lib/run_views.tcl
$(call run_stage,$(1),flow/lib/run_views.tcl,views_$(corner),$(corner),$(BUILD)/$(1)/views/model.sdc)
)

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
.PHONY: views-$(1)
endef

$(foreach block,$(PARTITIONS),$(eval $(call view_rules,$(block))))

place-all: $(foreach level,$(LAYOUT_LEVELS),place-$(level))
final-all: $(foreach level,$(LAYOUT_LEVELS),final-$(level))
check-floorplan-all: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))
.PHONY: place-all final-all check-floorplan-all
