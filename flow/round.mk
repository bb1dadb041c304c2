# ----------------------------------------------------------------------------
# round.mk : metal revision 1, the rounded levels on the spare base
# ----------------------------------------------------------------------------

# Metal revision 1 (products A1 and B1) leaves the frozen RTL, bench and base
# layouts as they are. eco/rounding.patch is applied to a copy of rtl, tb and
# tests, alone for A1 and after eco/revision_b.patch for B1. The hub's and
# the top's routed databases are edited on their spare cells only.
ROUND       := $(BUILD)/round
ROUND_B     := $(BUILD)/round_b
ROUND_PATCH := eco/rounding.patch

# Rounding runs beyond the bench's own lists. The bank bench holds its
# twelve runs already, so its rounding runs are an extra bench of the
# configurations.
ROUND_HUB_RUNS := --run '+test=rounding +seed=9'
ROUND_COPIED = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tests/cases/* tests/hub/*.sv))

# ----------------------------------------------------------------------------
# Patched copies and design files
# ----------------------------------------------------------------------------

$(ROUND)/src/inputs.sha256: FORCE
	$(call content_stamp,$(ROUND_COPIED) $(ROUND_PATCH),)

$(ROUND_B)/src/inputs.sha256: FORCE
	$(call content_stamp,$(ROUND_COPIED) $(REVB_PATCH) $(ROUND_PATCH),)

# $(call patched_copy,DIR,PATCHES)
define patched_copy
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests
	@mkdir -p $(1)
	@cp -r rtl tb tests $(1)/
	@for file in $(2); do patch --quiet --no-backup-if-mismatch -p1 -d $(1) < $$file || exit 1; done
	@touch $(1)/patched
endef

$(ROUND)/src/patched: $(ROUND)/src/inputs.sha256
	$(call patched_copy,$(ROUND)/src,$(ROUND_PATCH))

$(ROUND_B)/src/patched: $(ROUND_B)/src/inputs.sha256
	$(call patched_copy,$(ROUND_B)/src,$(REVB_PATCH) $(ROUND_PATCH))

$(ROUND)/designs/dm_hub.json: designs/dm_hub$(GRADE_SUFFIX).json scripts/round_design.py $(ROUND)/src/patched
	@mkdir -p $(@D)
	$(PYTHON) scripts/round_design.py $< $(ROUND)/src $@ $(ROUND_HUB_RUNS)

$(ROUND)/designs/rowan_dm.json: designs/rowan_dm$(GRADE_SUFFIX).json scripts/round_design.py $(ROUND)/src/patched
	@mkdir -p $(@D)
	$(PYTHON) scripts/round_design.py $< $(ROUND)/src $@

$(ROUND_B)/designs/rowan_dm.json: designs/rowan_dm$(GRADE_SUFFIX).json scripts/round_design.py $(ROUND_B)/src/patched
	@mkdir -p $(@D)
	$(PYTHON) scripts/round_design.py $< $(ROUND_B)/src $@ --revision-b

# The bank bench's rounding runs alone, for runs outside sign-off, at the
# grade's clk period
ROUND_PERIOD    := $(if $(GRADE),1.0,1.111)
ROUND_BANK_RUNS := --run '+test=rounding +seed=13' --run '+test=gain_sweep +seed=14'

$(ROUND)/designs/rowan_dm_rounding.json: designs/rowan_dm$(GRADE_SUFFIX).json scripts/round_design.py $(ROUND)/src/patched
	@mkdir -p $(@D)
	$(PYTHON) scripts/round_design.py $< $(ROUND)/src $@ --runs-only $(ROUND_BANK_RUNS)

$(ROUND_B)/designs/rowan_dm_rounding.json: designs/rowan_dm$(GRADE_SUFFIX).json scripts/round_design.py $(ROUND_B)/src/patched
	@mkdir -p $(@D)
	$(PYTHON) scripts/round_design.py $< $(ROUND_B)/src $@ --revision-b --runs-only $(ROUND_BANK_RUNS)

ROUND_DESIGNS := $(ROUND)/designs/dm_hub.json $(ROUND)/designs/rowan_dm.json $(ROUND_B)/designs/rowan_dm.json \
                 $(ROUND)/designs/rowan_dm_rounding.json $(ROUND_B)/designs/rowan_dm_rounding.json

.PHONY: round-rtl bench-round
round-rtl: $(ROUND_DESIGNS)

# The benches of A1 and B1 on their patched RTL: the bank bench's twelve
# runs and the hub bench's nine by sign-off, the rounding runs by the
# simulator alone.
bench-round: round-rtl
	$(SIGNOFF) run signoff/rowan_dm$(GRADE_SUFFIX)_round.toml --only lock,design,bench --out $(BUILD)/signoff/bench_round -j $(THREADS)
	$(SIGNOFF) run signoff/rowan_dm$(GRADE_SUFFIX)_revb_round.toml --only design,bench --out $(BUILD)/signoff/bench_revb_round -j $(THREADS)
	$(SIGNOFF) run signoff/dm_hub$(GRADE_SUFFIX)_round.toml --only design,bench --out $(BUILD)/signoff/bench_hub_round -j $(THREADS)
	@mkdir -p $(CHECKS)/round_runs
	@status=0; for copy in $(ROUND) $(ROUND_B); do \
	    name=$$(basename $$copy); \
	    $(PYTHON) scripts/bench_periods.py $$copy/designs/rowan_dm_rounding.json $(CHECKS)/round_runs/$$name \
	        $(ROUND_PERIOD) --jobs $(THREADS) > $(CHECKS)/round_runs/$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(tail -n 1 $(CHECKS)/round_runs/$$name.log)"; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Synthesis of the patched hub and top
# ----------------------------------------------------------------------------

# The references of the ECO's equivalence, with the base's script and
# settings, so that registers keep their names.
define round_synth_rules
$(ROUND)/$(1)/synth/inputs.sha256: FORCE $(ROUND)/designs/$(1).json
	$$(call content_stamp,$(ROUND)/src/inputs.sha256 designs/$(1)$(GRADE_SUFFIX).json $$(SYNTH_SDC_$(1)) $$(SYNTH_SCRIPTS),$$(SYNTH_VERSION) $$(SYNTH_VT) $$(SYNTH_DONT_USE))

$(ROUND)/$(1)/synth/synth.v: $(ROUND)/$(1)/synth/inputs.sha256
	@$$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(ROUND)/designs/$(1).json > $(ROUND)/$(1)/synth/files.txt
	@echo "synthesis of $(1), metal revision 1"
	@$$(call synthesize,$(1),$(ROUND)/$(1)/synth,$$(SYNTH_SDC_$(1)),$(ROUND)/$(1)/synth/files.txt,$$(BLACK_BOXES_$(1))) \
	    || { tail -n 30 $(ROUND)/$(1)/synth/synth.log; exit 1; }
	@$$(PYTHON) tools/synth_summary.py $(ROUND)/$(1)/synth > $(ROUND)/$(1)/synth/summary.txt
	@cat $(ROUND)/$(1)/synth/summary.txt
endef
$(foreach level,dm_hub rowan_dm,$(eval $(call round_synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Gate lists
# ----------------------------------------------------------------------------

# The patch's nets are found by function in the base's routed netlist, and
# the gate list is proved on that netlist by simulation before the layout
# takes it. The top's search reads the partitions' timing views for their
# pins.
ROUND_NET_LIBS_dm_hub   :=
ROUND_NET_LIBS_rowan_dm  = --lib $(BUILD)/dm_hub/views/dm_hub_tt.lib --lib $(BUILD)/dm_cluster/views/dm_cluster_tt.lib
ROUND_NET_LEVEL_dm_hub   := hub
ROUND_NET_LEVEL_rowan_dm := top

# The top's ECO reads its partitions' views beside its own build folder: the
# base cluster's, copied, and the hub's of metal revision 1.
ROUND_CLUSTER_VIEWS := $(ROUND)/dm_cluster/views/dm_cluster.lef \
                       $(foreach corner,$(CORNERS),$(ROUND)/dm_cluster/views/dm_cluster_$(corner).lib) \
                       $(ROUND)/dm_cluster/reports/5_route.clock.rpt

ROUND_HUB_VIEWS := $(ROUND)/dm_hub/views/dm_hub.lef $(foreach corner,$(CORNERS),$(ROUND)/dm_hub/views/dm_hub_$(corner).lib)

$(ROUND)/dm_cluster/views/%: $(BUILD)/dm_cluster/views/%
	@mkdir -p $(@D)
	cp $< $@

$(ROUND)/dm_cluster/reports/5_route.clock.rpt: $(BUILD)/dm_cluster/reports/5_route.clock.rpt
	@mkdir -p $(@D)
	cp $< $@

define round_patch_rules
$(ROUND)/$(1)/nets.json: $(BUILD)/$(1)/final.v scripts/eco_nets.py $(if $(filter rowan_dm,$(1)),$(BUILD)/dm_hub/views/dm_hub_tt.lib $(BUILD)/dm_cluster/views/dm_cluster_tt.lib)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/eco_nets.py --level $(ROUND_NET_LEVEL_$(1)) $(ROUND_NET_LIBS_$(1)) --out $$@ $$< > $$(@D)/nets.log 2>&1 \
	    || { tail -n 20 $$(@D)/nets.log; rm -f $$@; exit 1; }

$(ROUND)/$(1)/patch.json: $(ROUND)/$(1)/nets.json scripts/rounding_patch.py
	$(PYTHON) scripts/rounding_patch.py --nets $$< --out $$@ > $$(@D)/patch.log 2>&1 \
	    || { tail -n 20 $$(@D)/patch.log; rm -f $$@; exit 1; }

$(ROUND)/$(1)/patch.tcl: $(ROUND)/$(1)/patch.json scripts/patch_tcl.py
	$(PYTHON) scripts/patch_tcl.py $$< $$@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(ROUND)/$(1)/eco_start.odb: $(BUILD)/$(1)/6_final.odb $(if $(filter rowan_dm,$(1)),$(ROUND_CLUSTER_VIEWS) $(ROUND_HUB_VIEWS))
	@mkdir -p $$(@D)
	cp $$< $$@

$(ROUND)/$(1)/6_final.odb $(ROUND)/$(1)/6_final.def $(ROUND)/$(1)/5_route.odb $(ROUND)/$(1)/final.v &: \
    $(ROUND)/$(1)/eco_start.odb $(ROUND)/$(1)/patch.tcl flow/lib/run_metal_eco.tcl flow/lib/spare_eco.tcl \
    flow/lib/eco.tcl flow/$(1)/eco_rounding.tcl
	@mkdir -p $(ROUND)/$(1)/logs $(ROUND)/$(1)/reports
	@echo "layout: $(1) metal revision 1 eco"
	@start=$$$$(date +%s); \
	if LEVEL=$(1) BUILD_DIR=$(ROUND)/$(1) FLOW_HOME=$(FLOW_HOME) CORNER= ECO_FILE=eco_rounding.tcl \
	    PATCH_TCL=$(ROUND)/$(1)/patch.tcl SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) THREADS=$(STAGE_THREADS) \
	    $(PNR) $(PNR_FLAGS) flow/lib/run_metal_eco.tcl > $(ROUND)/$(1)/logs/eco.log 2>&1; \
	then status=0; else status=$$$$?; fi; \
	echo "eco $$$$(( $$$$(date +%s) - start )) s" >> $(ROUND)/$(1)/reports/runtime.rpt; \
	if [ $$$$status -ne 0 ]; then tail -30 $(ROUND)/$(1)/logs/eco.log; exit $$$$status; fi

$(ROUND)/$(1)/final.png: $(ROUND)/$(1)/6_final.def
	@LEVEL=$(1) BUILD_DIR=$(ROUND)/$(1) FLOW_HOME=$(FLOW_HOME) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	$$(IMAGER) $$(PNR_FLAGS) flow/lib/run_image.tcl > $(ROUND)/$(1)/logs/final_image.log 2>&1 \
	|| (tail -20 $(ROUND)/$(1)/logs/final_image.log; exit 1)
endef
$(foreach level,dm_hub rowan_dm,$(eval $(call round_patch_rules,$(level))))

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------

$(ROUND)/dm_hub/6_final.gds: $(ROUND)/dm_hub/6_final.def scripts/merge_gds.py
	@echo "layout: dm_hub metal revision 1 6_final.gds"
	@$(MERGE_PYTHON) scripts/merge_gds.py --def $< --top dm_hub --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) --gds $(KIT_LAYOUTS) --allow-empty '$(EMPTY_CELLS)' --out $@ \
	    > $(ROUND)/dm_hub/logs/6_final_gds.log 2>&1 \
	    || (tail -20 $(ROUND)/dm_hub/logs/6_final_gds.log; rm -f $@; exit 1)

$(ROUND)/dm_hub/views/model.sdc: $(BUILD)/dm_hub/views/model.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ROUND)/dm_hub/views/dm_hub.lef: $(ROUND)/dm_hub/5_route.odb flow/lib/run_views.tcl
	LEVEL=dm_hub BUILD_DIR=$(ROUND)/dm_hub FLOW_HOME=$(FLOW_HOME) CORNER= SDC=$(SDC_dm_hub) \
	    $(PNR) $(PNR_FLAGS) flow/lib/run_views.tcl > $(ROUND)/dm_hub/logs/views_lef.log 2>&1 \
	    || { tail -20 $(ROUND)/dm_hub/logs/views_lef.log; exit 1; }

$(ROUND)/dm_hub/views/dm_hub_%.lib: $(ROUND)/dm_hub/5_route.odb $(ROUND)/dm_hub/views/model.sdc flow/lib/run_views.tcl
	LEVEL=dm_hub BUILD_DIR=$(ROUND)/dm_hub FLOW_HOME=$(FLOW_HOME) CORNER=$* SDC=$(ROUND)/dm_hub/views/model.sdc \
	    $(PNR) $(PNR_FLAGS) flow/lib/run_views.tcl > $(ROUND)/dm_hub/logs/views_$*.log 2>&1 \
	    || { tail -20 $(ROUND)/dm_hub/logs/views_$*.log; exit 1; }


# The top's own layout after its ECO, merged with the base clusters (A1) or
# the revision-B clusters (B1) and the hub of metal revision 1.
# $(call round_top_gds,OUT,CLUSTER_DIR)
define round_top_gds
	@mkdir -p $(dir $(1))logs
	@echo "layout: rowan_dm $(notdir $(patsubst %/rowan_dm/6_final.gds,%,$(1))) 6_final.gds"
	@$(MERGE_PYTHON) scripts/merge_gds.py --def $(ROUND)/rowan_dm/6_final.def --top rowan_dm --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(2)/views/dm_cluster.lef $(ROUND)/dm_hub/views/dm_hub.lef \
	    --gds $(KIT_LAYOUTS) $(2)/6_final.gds $(ROUND)/dm_hub/6_final.gds \
	    --allow-empty '$(EMPTY_CELLS)' --out $(1) > $(dir $(1))logs/6_final_gds.log 2>&1 \
	    || (tail -20 $(dir $(1))logs/6_final_gds.log; rm -f $(1); exit 1)
endef

$(ROUND)/rowan_dm/6_final.gds: $(ROUND)/rowan_dm/6_final.def $(BUILD)/dm_cluster/6_final.gds $(ROUND)/dm_hub/6_final.gds \
    $(BUILD)/dm_cluster/views/dm_cluster.lef $(ROUND)/dm_hub/views/dm_hub.lef scripts/merge_gds.py
	$(call round_top_gds,$@,$(BUILD)/dm_cluster)

$(ROUND_B)/rowan_dm/6_final.gds: $(ROUND)/rowan_dm/6_final.def $(REVB_CLUSTER)/6_final.gds $(ROUND)/dm_hub/6_final.gds \
    $(REVB_CLUSTER)/views/dm_cluster.lef $(ROUND)/dm_hub/views/dm_hub.lef scripts/merge_gds.py
	$(call round_top_gds,$@,$(REVB_CLUSTER))

.PHONY: round-hub round
round-hub: $(ROUND)/dm_hub/6_final.gds $(ROUND)/dm_hub/final.png $(ROUND_HUB_VIEWS) $(ROUND)/dm_hub/synth/synth.v
round: round-hub $(ROUND)/rowan_dm/6_final.gds $(ROUND_B)/rowan_dm/6_final.gds $(ROUND)/rowan_dm/final.png \
    $(ROUND)/rowan_dm/synth/synth.v $(ROUND_DESIGNS)

# ----------------------------------------------------------------------------
# Masks below M1
# ----------------------------------------------------------------------------

# Every layer below M1, V0 included, of each changed level is the base's,
# with the layer list read from the kit's layer map. Layers that no cell of
# these layouts draws may be empty in both files. The failing case moves one
# spare of the hub by a site.
PDK_ROOT     ?= /opt/pdk
MASK_MAP     := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
MASK_EMPTY   := Dummy SLVT SRAMVT Gate.pin LIG.pin LISD.pin *.label *.net *.blockage
MASK_CASE    := spare_mapper_01_nand2x1_6

.PHONY: compare-masks mask-bad-input
compare-masks: $(ROUND)/dm_hub/6_final.gds $(ROUND)/rowan_dm/6_final.gds $(ROUND_B)/rowan_dm/6_final.gds
	@mkdir -p $(CHECKS)/masks
	@status=0; for set in dm_hub:$(BUILD):$(ROUND):a1_dm_hub rowan_dm:$(BUILD):$(ROUND):a1_rowan_dm \
	    rowan_dm:$(REVB):$(ROUND_B):b1_rowan_dm; do \
	    IFS=: read level base eco name <<< "$$set"; \
	    $(MERGE_PYTHON) scripts/compare_masks.py $$base/$$level/6_final.gds $$eco/$$level/6_final.gds --top $$level \
	        --layermap $(MASK_MAP) --allow-empty '$(MASK_EMPTY)' --report $(CHECKS)/masks/$$name.rpt \
	        > $(CHECKS)/masks/$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(tail -n 1 $(CHECKS)/masks/$$name.log)"; \
	done; exit $$status

mask-bad-input: $(BUILD)/dm_hub/6_final.gds
	@mkdir -p $(CHECKS)/masks/cases
	$(MERGE_PYTHON) tests/cases/mask_cases.py --gds $< --top dm_hub --instance $(MASK_CASE) \
	    --layermap $(MASK_MAP) --allow-empty '$(MASK_EMPTY)' --out $(CHECKS)/masks/cases

# ----------------------------------------------------------------------------
# Level-table paths
# ----------------------------------------------------------------------------

# The worst path into each entry of the level table on the spare base and
# after the ECO, setup at SS and hold at FF. The list has no limit of its
# own: sign-off's slack check judges the same paths.
.PHONY: level-paths
level-paths: $(BUILD)/dm_hub/6_final.odb $(ROUND)/dm_hub/6_final.odb
	@mkdir -p $(CHECKS)/level_paths
	@for set in base:$(BUILD)/dm_hub round:$(ROUND)/dm_hub; do for corner in ss ff; do \
	    name=$${set%%:*}; dir=$${set#*:}; \
	    LEVEL=dm_hub BUILD_DIR=$$dir FLOW_HOME=$(FLOW_HOME) SDC=$(SDC_dm_hub) CORNER=$$corner \
	    LEVEL_REPORT=$(CHECKS)/level_paths/$${name}_$$corner.rpt \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/level_paths.tcl > $(CHECKS)/level_paths/$${name}_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/level_paths/$${name}_$$corner.log; exit 1; }; \
	    tail -n 1 $(CHECKS)/level_paths/$${name}_$$corner.rpt | sed "s/^/$$name $$corner: /"; \
	done; done
