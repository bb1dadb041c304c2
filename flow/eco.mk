# ----------------------------------------------------------------------------
# eco.mk : revision B, from the patched RTL to the ECO layout
# ----------------------------------------------------------------------------

# Revision B leaves the frozen RTL and layout scripts as they are. The patch
# is applied to a copy of the RTL, the cluster's routed database is edited by
# flow/dm_cluster/eco.tcl, and the top is the base top with the new cluster.
REVB       := $(BUILD)/revb
REVB_PATCH := eco/revision_b.patch

# ----------------------------------------------------------------------------
# RTL and design files
# ----------------------------------------------------------------------------

$(REVB)/rtl/inputs.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv rtl/models/*.sv)) $(REVB_PATCH),)

$(REVB)/rtl/patched: $(REVB)/rtl/inputs.sha256
	@rm -rf $(REVB)/rtl/rtl
	@mkdir -p $(REVB)/rtl/rtl
	@cp -r rtl/. $(REVB)/rtl/rtl/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVB)/rtl < $(REVB_PATCH)
	@touch $@

# Design files of revision B: the base ones with the patched RTL and the
# bench's model switched to revision B.
$(REVB)/designs/%.json: designs/%$(GRADE_SUFFIX).json scripts/revision_b_design.py $(REVB)/rtl/patched
	@mkdir -p $(@D)
	$(PYTHON) scripts/revision_b_design.py $< $(REVB)/rtl $@

REVB_DESIGNS := $(REVB)/designs/dm_cluster.json $(REVB)/designs/rowan_dm.json

.PHONY: revb-rtl
revb-rtl: $(REVB_DESIGNS)

# ----------------------------------------------------------------------------
# Synthesis of the revised cluster
# ----------------------------------------------------------------------------

# The reference of the ECO's equivalence. The same script and settings as the
# base, so that registers keep their names.
$(REVB)/dm_cluster/synth/inputs.sha256: FORCE $(REVB)/designs/dm_cluster.json
	$(call content_stamp,$(REVB)/rtl/inputs.sha256 designs/dm_cluster$(GRADE_SUFFIX).json $(SYNTH_SDC_dm_cluster) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_DONT_USE))

$(REVB)/dm_cluster/synth/synth.v: $(REVB)/dm_cluster/synth/inputs.sha256
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(REVB)/designs/dm_cluster.json > $(REVB)/dm_cluster/synth/files.txt
	@echo "synthesis of dm_cluster, revision B"
	@$(call synthesize,dm_cluster,$(REVB)/dm_cluster/synth,$(SYNTH_SDC_dm_cluster),$(REVB)/dm_cluster/synth/files.txt,) \
	    || { tail -n 30 $(REVB)/dm_cluster/synth/synth.log; exit 1; }
	@$(PYTHON) tools/synth_summary.py $(REVB)/dm_cluster/synth > $(REVB)/dm_cluster/synth/summary.txt
	@cat $(REVB)/dm_cluster/synth/summary.txt

# ----------------------------------------------------------------------------
# ECO on the routed cluster
# ----------------------------------------------------------------------------

REVB_CLUSTER := $(REVB)/dm_cluster

$(REVB_CLUSTER)/eco_start.odb: $(BUILD)/dm_cluster/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(REVB_CLUSTER)/6_final.odb $(REVB_CLUSTER)/6_final.def $(REVB_CLUSTER)/5_route.odb $(REVB_CLUSTER)/final.v &: \
    $(REVB_CLUSTER)/eco_start.odb flow/lib/run_eco.tcl flow/lib/eco.tcl flow/dm_cluster/eco.tcl
	@mkdir -p $(REVB_CLUSTER)/logs $(REVB_CLUSTER)/reports
	@echo "layout: dm_cluster revision B eco"
	@start=$$(date +%s); \
	if LEVEL=dm_cluster BUILD_DIR=$(REVB_CLUSTER) FLOW_HOME=$(FLOW_HOME) CORNER= \
	    SDC=$(SDC_dm_cluster) SHIFT_SDC=$(SHIFT_SDC_dm_cluster) THREADS=$(STAGE_THREADS) \
	    $(PNR) $(PNR_FLAGS) flow/lib/run_eco.tcl > $(REVB_CLUSTER)/logs/eco.log 2>&1; \
	then status=0; else status=$$?; fi; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(REVB_CLUSTER)/reports/runtime.rpt; \
	if [ $$status -ne 0 ]; then tail -30 $(REVB_CLUSTER)/logs/eco.log; exit $$status; fi

$(REVB_CLUSTER)/6_final.gds: $(REVB_CLUSTER)/6_final.def scripts/merge_gds.py
	@echo "layout: dm_cluster revision B 6_final.gds"
	@$(MERGE_PYTHON) scripts/merge_gds.py --def $< --top dm_cluster --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) --gds $(KIT_LAYOUTS) --allow-empty '$(EMPTY_CELLS)' --out $@ \
	    > $(REVB_CLUSTER)/logs/6_final_gds.log 2>&1 \
	    || (tail -20 $(REVB_CLUSTER)/logs/6_final_gds.log; rm -f $@; exit 1)

$(REVB_CLUSTER)/final.png: $(REVB_CLUSTER)/6_final.def
	@LEVEL=dm_cluster BUILD_DIR=$(REVB_CLUSTER) FLOW_HOME=$(FLOW_HOME) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	$(IMAGER) $(PNR_FLAGS) flow/lib/run_image.tcl > $(REVB_CLUSTER)/logs/final_image.log 2>&1 \
	|| (tail -20 $(REVB_CLUSTER)/logs/final_image.log; exit 1)

# Views of the revised cluster, one corner a session as for the base
$(REVB_CLUSTER)/views/model.sdc: $(BUILD)/dm_cluster/views/model.sdc
	@mkdir -p $(@D)
	cp $< $@

$(REVB_CLUSTER)/views/dm_cluster.lef: $(REVB_CLUSTER)/5_route.odb flow/lib/run_views.tcl
	@mkdir -p $(REVB_CLUSTER)/logs
	LEVEL=dm_cluster BUILD_DIR=$(REVB_CLUSTER) FLOW_HOME=$(FLOW_HOME) CORNER= SDC=$(SDC_dm_cluster) \
	    $(PNR) $(PNR_FLAGS) flow/lib/run_views.tcl > $(REVB_CLUSTER)/logs/views_lef.log 2>&1 \
	    || { tail -20 $(REVB_CLUSTER)/logs/views_lef.log; exit 1; }

$(REVB_CLUSTER)/views/dm_cluster_%.lib: $(REVB_CLUSTER)/5_route.odb $(REVB_CLUSTER)/views/model.sdc flow/lib/run_views.tcl
	@mkdir -p $(REVB_CLUSTER)/logs
	LEVEL=dm_cluster BUILD_DIR=$(REVB_CLUSTER) FLOW_HOME=$(FLOW_HOME) CORNER=$* SDC=$(REVB_CLUSTER)/views/model.sdc \
	    $(PNR) $(PNR_FLAGS) flow/lib/run_views.tcl > $(REVB_CLUSTER)/logs/views_$*.log 2>&1 \
	    || { tail -20 $(REVB_CLUSTER)/logs/views_$*.log; exit 1; }

REVB_CLUSTER_VIEWS := $(REVB_CLUSTER)/views/dm_cluster.lef $(foreach corner,$(CORNERS),$(REVB_CLUSTER)/views/dm_cluster_$(corner).lib)

# ----------------------------------------------------------------------------
# Top of revision B
# ----------------------------------------------------------------------------

# The top's own layout is frozen. Its GDS is merged anew with the revised
# cluster's.
$(REVB)/rowan_dm/6_final.gds: $(BUILD)/rowan_dm/6_final.def $(REVB_CLUSTER)/6_final.gds $(BUILD)/dm_hub/6_final.gds \
    $(REVB_CLUSTER)/views/dm_cluster.lef $(BUILD)/dm_hub/views/dm_hub.lef scripts/merge_gds.py
	@mkdir -p $(REVB)/rowan_dm/logs
	@echo "layout: rowan_dm revision B 6_final.gds"
	@$(MERGE_PYTHON) scripts/merge_gds.py --def $< --top rowan_dm --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(KIT_LEFS) $(REVB_CLUSTER)/views/dm_cluster.lef $(BUILD)/dm_hub/views/dm_hub.lef \
	    --gds $(KIT_LAYOUTS) $(REVB_CLUSTER)/6_final.gds $(BUILD)/dm_hub/6_final.gds \
	    --allow-empty '$(EMPTY_CELLS)' --out $@ > $(REVB)/rowan_dm/logs/6_final_gds.log 2>&1 \
	    || (tail -20 $(REVB)/rowan_dm/logs/6_final_gds.log; rm -f $@; exit 1)

.PHONY: eco-cluster eco
eco-cluster: $(REVB_CLUSTER)/6_final.gds $(REVB_CLUSTER)/final.png $(REVB)/dm_cluster/synth/synth.v $(REVB_DESIGNS)
eco: eco-cluster $(REVB_CLUSTER_VIEWS) $(REVB)/rowan_dm/6_final.gds

# ----------------------------------------------------------------------------
# Equivalence of the ECO
# ----------------------------------------------------------------------------

# The routed ECO netlist against the patched RTL, as the base cluster's placed
# netlist is checked against its own.
.PHONY: equivalence-eco
equivalence-eco: $(REVB_CLUSTER)/final.v $(REVB)/dm_cluster/synth/synth.v
	$(call prove_equivalence,dm_cluster,$(REVB_CLUSTER)/equivalence,$<,$(REVB)/dm_cluster/synth/files.txt,$(REVB)/dm_cluster/synth/stages)
