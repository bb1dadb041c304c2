# ----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# ----------------------------------------------------------------------------

# Standing alone, the file takes the programs and thread count of tools.mk.
ifndef LAYOUT_TOOL
include tools/tools.mk
endif

PNR        ?= openroad
PNR_FLAGS  ?= -no_init -no_splash -threads 4 -exit
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
BUILD      ?= build
CHECKS     := $(BUILD)/checks
LEVEL_LIST := dm_cluster dm_hub rowan_dm

# A layout or timing session that runs longer than this fails.
CHECK_SECONDS ?= 1800

CHECK_TARGETS := check-scan check-xcheck check-flat-timing check-clock-tree check-targets

.PHONY: checks $(CHECK_TARGETS)

# Every check runs, and the last line counts them.
checks:
	@passed=0; failed=0; failures=; \
	for check in $(CHECK_TARGETS); do \
	    echo "==== $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$check"; \
	    fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Layout of each level after chain stitching, odb or DEF. rowan_dm is
# simulated with both partitions linked in. SCAN_EDIT names a Tcl edit of
# every database, for the failing cases.
$(foreach level,$(LEVEL_LIST),$(eval SCAN_LAYOUT_$(level) ?= $(BUILD)/$(level)/6_final.odb))
SCAN_LEVELS ?= $(LEVEL_LIST)
SCAN_EDIT   ?=
SCAN_DIR    ?= $(CHECKS)/scan

check-scan:
	@PNR=$(PNR) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py --build $(SCAN_DIR) --root $(BUILD) \
	    $(foreach level,$(SCAN_LEVELS),--level $(level)) $(if $(SCAN_EDIT),--edit $(SCAN_EDIT)) \
	    $(foreach level,$(LEVEL_LIST),--layout $(level)=$(SCAN_LAYOUT_$(level)))

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

# XCHECK_PATCH names a patch of rtl/, applied to a copy for the failing cases.
XCHECK_PATCH ?=

check-xcheck:
ifeq ($(XCHECK_PATCH),)
	@SIM_TOOL=$(SIM_TOOL) bash tools/xcheck.sh $(CHECKS)/xcheck
else
	@rm -rf $(CHECKS)/xcheck-patched && mkdir -p $(CHECKS)/xcheck-patched
	@cp -r rtl $(CHECKS)/xcheck-patched/rtl
	@patch -s -d $(CHECKS)/xcheck-patched/rtl -p1 < $(XCHECK_PATCH)
	@SIM_TOOL=$(SIM_TOOL) bash tools/xcheck.sh $(CHECKS)/xcheck-patched $(CHECKS)/xcheck-patched/rtl
endif

# ----------------------------------------------------------------------------
# Bench at other clk periods
# ----------------------------------------------------------------------------

# Every run of the bank's and the hub's design files on the RTL, base and
# revision B, with the clk period replaced. The register port stays on its
# own 10 ns clock, so the runs move the ratio of the two clocks.
BENCH_PERIODS ?= 0.8 1.0 1.111 1.25
PERIOD_DESIGNS = bank=designs/rowan_dm.json revb=$(BUILD)/revb/designs/rowan_dm.json hub=designs/dm_hub.json

.PHONY: bench-periods late-bad-inputs
bench-periods: revb-rtl
	@mkdir -p $(CHECKS)/periods
	@status=0; for entry in $(PERIOD_DESIGNS); do \
	    name=$${entry%%=*}; \
	    $(PYTHON) scripts/bench_periods.py $${entry#*=} $(CHECKS)/periods/$$name $(BENCH_PERIODS) \
	        --jobs $(THREADS) > $(CHECKS)/periods/$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(tail -n 1 $(CHECKS)/periods/$$name.log)"; \
	    grep -E '^\+test=.* FAIL' $(CHECKS)/periods/$$name.log || true; \
	done; exit $$status

# Bad inputs for the late run, each on a copy of the checkout. Every late run
# must stop on each of them, with the bench's message that goes with it.
LATE_BAD_INPUTS := tests/cases/late_hold_one_beat_late.patch=past.the.hold \
                   tests/cases/late_signs_half_done.patch=delivered.with

late-bad-inputs:
	@status=0; for entry in $(LATE_BAD_INPUTS); do \
	    patch_file=$${entry%%=*}; name=$$(basename $$patch_file .patch); copy=$(CHECKS)/late_bad/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb tests designs $$copy/; \
	    patch -s -p1 -d $$copy < $$patch_file || { status=1; continue; }; \
	    ( cd $$copy && $(PYTHON) $(CURDIR)/scripts/bench_periods.py designs/rowan_dm.json out $(BENCH_PERIODS) \
	        --test late --jobs $(THREADS) ) > $$copy/summary.log 2>&1; \
	    runs=$$(grep -c '^+test=late' $$copy/summary.log); \
	    caught=$$(grep '^+test=late' $$copy/summary.log | grep -c "FAIL.*$${entry#*=}"); \
	    echo "$$name: $$caught of $$runs late runs stopped"; \
	    grep '^+test=late' $$copy/summary.log; \
	    [ $$runs -gt 0 ] && [ $$caught -eq $$runs ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Flat timing and clock tree of the bank
# ----------------------------------------------------------------------------

# Inputs of the flat runs. By default each level's netlist and parasitics
# are written from its database of FLAT_STAGE, extracted where the database
# is routed and estimated where it is only placed (3_place, 4_cts), and
# FLAT_DATABASE_<level> can name another. Once sign-off has run on the
# routed levels, FLAT_FROM=signoff takes its netlists and extracted
# parasitics. FLAT_NETLIST_<level> and FLAT_SPEF_<level> can also be named
# directly, with {corner} standing for SS, TT or FF.
FLAT_STAGE ?= 6_final
FLAT_FROM  ?= layout

ifeq ($(FLAT_FROM),signoff)
$(foreach level,$(LEVEL_LIST),$(eval FLAT_NETLIST_$(level) ?= build/signoff/$(level)$(GRADE_SUFFIX)/layout/final.v))
$(foreach level,$(LEVEL_LIST),$(eval FLAT_SPEF_$(level) ?= build/signoff/$(level)$(GRADE_SUFFIX)/parasitics/{corner}.spef))
FLAT_CLOCKS ?= propagated
else
$(foreach level,$(LEVEL_LIST),$(eval FLAT_DATABASE_$(level) ?= $(BUILD)/$(level)/$(FLAT_STAGE).odb))
flat_stem = $(CHECKS)/flat/$(1)/$(basename $(notdir $(FLAT_DATABASE_$(1))))
$(foreach level,$(LEVEL_LIST),$(eval FLAT_NETLIST_$(level) ?= $(call flat_stem,$(level)).v))
$(foreach level,$(LEVEL_LIST),$(eval FLAT_SPEF_$(level) ?= $(call flat_stem,$(level)).spef))
FLAT_CLOCKS ?= $(if $(filter 2_% 3_%,$(FLAT_STAGE)),ideal,propagated)
endif

# $(call flat_input_rules,LEVEL)
define flat_input_rules
$(call flat_stem,$(1)).v $(call flat_stem,$(1)).spef &: $(FLAT_DATABASE_$(1)) scripts/flat_inputs.tcl
	@mkdir -p $(CHECKS)/flat/$(1)
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) SDC=$(SDC_$(1)) \
	    FLAT_DATABASE=$(FLAT_DATABASE_$(1)) FLAT_NETLIST=$(call flat_stem,$(1)).v FLAT_SPEF=$(call flat_stem,$(1)).spef \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/flat_inputs.tcl > $(call flat_stem,$(1)).log 2>&1 \
	    || { tail -n 20 $(call flat_stem,$(1)).log; rm -f $(call flat_stem,$(1)).v $(call flat_stem,$(1)).spef; exit 1; }
endef
ifneq ($(FLAT_FROM),signoff)
$(foreach level,$(LEVEL_LIST),$(eval $(call flat_input_rules,$(level))))
endif

FLAT_INPUTS := $(foreach level,$(LEVEL_LIST),$(FLAT_NETLIST_$(level)) $(subst {corner},SS,$(FLAT_SPEF_$(level))))

# $(call flat_run,SCRIPT,OUT_DIR,CORNER,SUMMARY), one corner a session. The
# summary is shown, or the log's tail where the run ended before it.
flat_run = \
    rm -f $(2)/$(3).$(4); \
    CORNER=$(3) FLAT_OUT=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(SDC_rowan_dm) FLOW_HOME=$(FLOW_HOME) FLAT_EDIT=$(FLAT_EDIT) \
    $(foreach level,$(LEVEL_LIST),FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) FLAT_SPEF_$(level)='$(FLAT_SPEF_$(level))') \
    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) $(1) > $(2)/$(3).log 2>&1 && cat $(2)/$(3).$(4) \
    || { cat $(2)/$(3).$(4) 2>/dev/null || tail -n 20 $(2)/$(3).log; false; }

# Setup at SS, hold at SS and FF
check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat_timing
	@status=0; for corner in SS FF; do \
	    $(call flat_run,scripts/flat_timing.tcl,$(CHECKS)/flat_timing,$$corner,summary.rpt) || status=1; \
	done; exit $$status

# The top timed on its partition views, against the flat bank: each
# boundary row of both at SS and FF. This measures the views for the
# hand-off and is not one of the checks, since it has no limit of its own.
VIEW_DATABASE ?= $(BUILD)/rowan_dm/6_final.odb

.PHONY: compare-views
compare-views: check-flat-timing
	@mkdir -p $(CHECKS)/view_timing
	@set -o pipefail; status=0; for corner in SS FF; do \
	    LEVEL=rowan_dm BUILD_DIR=$(BUILD)/rowan_dm FLOW_HOME=$(FLOW_HOME) CORNER=$$corner VIEW_OUT=$(CHECKS)/view_timing \
	        VIEW_DATABASE=$(VIEW_DATABASE) SDC=$(SDC_rowan_dm) \
	        VIEW_SPEF="$$(echo '$(FLAT_SPEF_rowan_dm)' | sed "s/{corner}/$$corner/")" \
	        timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/view_timing.tcl > $(CHECKS)/view_timing/$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/view_timing/$$corner.log; status=1; continue; }; \
	    $(PYTHON) scripts/compare_views.py --flat $(CHECKS)/flat_timing/$$corner.summary.rpt \
	        --view $(CHECKS)/view_timing/$$corner.summary.rpt | tee $(CHECKS)/view_timing/$$corner.compare.rpt || status=1; \
	done; exit $$status

# The bank's hand-off models under the constraints that go with them,
# against the flat bank of the same revision, port by port. The flat side
# reads the hand-off's own netlists and parasitics from COMPARE_FLAT, and
# the models and their constraints come from MODEL_VIEWS, so that a failing
# case can stand in for them. Run after the hand-off.
# Scan shift has models at SS and FF only, so its TT run is left out.
COMPARE_REVISIONS ?= base revb round revb_round
COMPARE_MODES     ?= func shift
COMPARE_CORNERS   ?= SS TT FF
COMPARE_FLAT      ?= $(BUILD)/handoff
MODEL_VIEWS       ?= $(BUILD)/handoff
COMPARE_DIR       ?= $(CHECKS)/model_timing

# $(call compare_session,SIDE,REVISION,MODE,CORNER), with the model's file
# name, less its extension, in the shell's stem
compare_session = \
    COMPARE_SIDE=$(1) COMPARE_MODE=$(3) CORNER=$(4) HANDOFF_DIR=$(COMPARE_FLAT)/$(2) \
    COMPARE_OUT=$(COMPARE_DIR)/$(2)/$(3) FLOW_HOME=$(FLOW_HOME) \
    MODEL_LIB=$(MODEL_VIEWS)/$(2)/$$stem.lib MODEL_SDC=$(MODEL_VIEWS)/$(2)/$$stem.sdc \
    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/compare_models.tcl \
    > $(COMPARE_DIR)/$(2)/$(3)/$(4).$(1).log 2>&1 \
    || { tail -n 20 $(COMPARE_DIR)/$(2)/$(3)/$(4).$(1).log; false; }

.PHONY: compare-models
compare-models:
	@set -o pipefail; status=0; \
	for revision in $(COMPARE_REVISIONS); do for mode in $(COMPARE_MODES); do for corner in $(COMPARE_CORNERS); do \
	    [ $$mode = shift ] && [ $$corner = TT ] && continue; \
	    mkdir -p $(COMPARE_DIR)/$$revision/$$mode; \
	    rm -f $(COMPARE_DIR)/$$revision/$$mode/$$corner.*.summary.rpt; \
	    stem=rowan_dm_$$([ $$mode = shift ] && echo shift_)$$(echo $$corner | tr A-Z a-z); \
	    $(call compare_session,model,$$revision,$$mode,$$corner) || { status=1; continue; }; \
	    $(call compare_session,flat,$$revision,$$mode,$$corner) || { status=1; continue; }; \
	    $(PYTHON) scripts/compare_models.py --title "$$revision $$mode $$corner" \
	        --flat $(COMPARE_DIR)/$$revision/$$mode/$$corner.flat.summary.rpt \
	        --model $(COMPARE_DIR)/$$revision/$$mode/$$corner.model.summary.rpt \
	        | tee $(COMPARE_DIR)/$$revision/$$mode/$$corner.compare.rpt || status=1; \
	done; done; done; exit $$status

# The base SS model with the late arc of fec_ready 20 ps slow, for the
# failing case: MODEL_VIEWS=$(CHECKS)/cases/models COMPARE_REVISIONS=base
# COMPARE_MODES=func COMPARE_CORNERS=SS. The hand-off is read as it stands
# and never remade from here, since that would remake the layouts.
.PHONY: model-slow-arc
model-slow-arc:
	@mkdir -p $(CHECKS)/cases/models/base
	@$(PYTHON) tests/cases/model_slow_arc.py --pin fec_ready --delay 20 \
	    $(COMPARE_FLAT)/base/rowan_dm_ss.lib $(CHECKS)/cases/models/base/rowan_dm_ss.lib
	@cp $(COMPARE_FLAT)/base/rowan_dm_ss.sdc $(CHECKS)/cases/models/base/rowan_dm_ss.sdc

# A top tree built with no plan for the partitions' own delay, for the
# failing case: FLAT_DATABASE_rowan_dm=$(CHECKS)/cases/rowan_dm_plain_tree.odb
$(CHECKS)/cases/rowan_dm_plain_tree.odb: $(BUILD)/rowan_dm/3_place.odb tests/cases/clock_plain_top_tree.tcl
	@mkdir -p $(@D)
	@LEVEL=rowan_dm BUILD_DIR=$(BUILD)/rowan_dm FLOW_HOME=$(FLOW_HOME) CASE_DATABASE=$@ \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) tests/cases/clock_plain_top_tree.tcl > $(@D)/rowan_dm_plain_tree.log 2>&1 \
	    || { tail -n 20 $(@D)/rowan_dm_plain_tree.log; exit 1; }

check-clock-tree: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/clock_tree
	@status=0; for corner in SS TT FF; do \
	    $(call flat_run,scripts/clock_tree_report.tcl,$(CHECKS)/clock_tree,$$corner,clock.rpt) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Memory paths
# ----------------------------------------------------------------------------

# Worst setup and hold at SS into and out of each memory of the partitions,
# on the final layouts. The memories' views are typical only, so these are
# estimates. The list has no limit of its own and is not one of the checks.
.PHONY: memory-paths
memory-paths: $(foreach block,dm_cluster dm_hub,$(BUILD)/$(block)/6_final.odb)
	@mkdir -p $(CHECKS)/memory_paths
	@for block in dm_cluster dm_hub; do \
	    LEVEL=$$block BUILD_DIR=$(BUILD)/$$block FLOW_HOME=$(FLOW_HOME) SDC=constraints/$${block}$(GRADE_SUFFIX).func.sdc \
	    MEMORY_REPORT=$(CHECKS)/memory_paths/$$block.rpt \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/memory_paths.tcl > $(CHECKS)/memory_paths/$$block.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/memory_paths/$$block.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Reset capture
# ----------------------------------------------------------------------------

# The time at SS from each reset's fall at the pin, through the capture
# flop's reset-to-output arc, to the setup of the flop after it, from which
# the interface counts the clock edges of a reset.
.PHONY: reset-capture
reset-capture: $(BUILD)/rowan_dm/6_final.odb
	@mkdir -p $(CHECKS)/reset
	@LEVEL=rowan_dm BUILD_DIR=$(BUILD)/rowan_dm FLOW_HOME=$(FLOW_HOME) SDC=$(SDC_rowan_dm) \
	    RESET_REPORT=$(CHECKS)/reset/reset_capture.rpt \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/reset_capture.tcl > $(CHECKS)/reset/run.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/reset/run.log; exit 1; }
	@cat $(CHECKS)/reset/reset_capture.rpt

# ----------------------------------------------------------------------------
# Engine cones at 1 GHz
# ----------------------------------------------------------------------------

# The released cluster's engine cones and their cells that miss at 1,000 ps,
# at placement and on the final layout, from which the 1 GHz grade's SLVT
# budget was set. It reads the 900 MHz grade's layouts.
.PHONY: loop-cone
loop-cone: build/dm_cluster/3_place.odb build/dm_cluster/6_final.odb
	@mkdir -p build/checks/loop_cone
	@for stage in 3_place 6_final; do \
	    LEVEL=dm_cluster BUILD_DIR=build/dm_cluster FLOW_HOME=$(FLOW_HOME) SDC=constraints/dm_cluster_1ghz.func.sdc \
	    CONE_DATABASE=build/dm_cluster/$$stage.odb CONE_TREE_BUILT=$$([ $$stage = 6_final ] && echo 1 || echo 0) \
	    CONE_REPORT=build/checks/loop_cone/$$stage.rpt \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/loop_cone.tcl > build/checks/loop_cone/$$stage.log 2>&1 \
	    || { tail -n 20 build/checks/loop_cone/$$stage.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Cell flavour, utilization and outline
# ----------------------------------------------------------------------------

# The floorplan check's report of each level is taken as it stands, and the
# SLVT share comes from the flow's summary of TARGETS_STAGE, the final layout
# by default, since repair after the tree and on global routes can free SLVT.
# TARGETS_SUMMARY can name another summary of a level as LEVEL=FILE.
TARGETS_STAGE   ?= 6_final
TARGETS_SUMMARY ?=

check-targets: $(foreach level,$(LEVEL_LIST),$(BUILD)/$(level)/$(TARGETS_STAGE).odb)
	@mkdir -p $(CHECKS)/targets
	@for level in $(LEVEL_LIST); do \
	    LEVEL=$$level BUILD_DIR=$(BUILD)/$$level FLOW_HOME=$(FLOW_HOME) \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(CHECKS)/targets/$$level.floorplan.log 2>&1 || true; \
	done
	@status=0; $(PYTHON) scripts/check_targets.py --stage $(TARGETS_STAGE) --root $(BUILD) --floorplan-logs $(CHECKS)/targets \
	    $(foreach entry,$(TARGETS_SUMMARY),--summary $(entry)) \
	    > $(CHECKS)/targets/targets.rpt || status=$$?; cat $(CHECKS)/targets/targets.rpt; exit $$status

# The final stage's SLVT check on the routed cluster with half its cells
# swapped to SLVT. The case passes only when the stage fails on the cap.
.PHONY: slvt-bad-input
slvt-bad-input: $(BUILD)/dm_cluster/6_final.odb
	@mkdir -p $(CHECKS)/cases/slvt
	@if LEVEL=dm_cluster BUILD_DIR=$(BUILD)/dm_cluster CASE_DIR=$(CHECKS)/cases/slvt FLOW_HOME=$(FLOW_HOME) \
	    SDC=$(SDC_dm_cluster) SHIFT_SDC=$(SHIFT_SDC_dm_cluster) THREADS=$(STAGE_THREADS) \
	    timeout $(CHECK_SECONDS) $(PNR) $(PNR_FLAGS) tests/cases/slvt_over_cap.tcl > $(CHECKS)/cases/slvt/run.log 2>&1; then \
	    echo "slvt-bad-input: FAIL, the final stage passed with the share over the cap"; exit 1; fi
	@grep -E '^slvt_over_cap:|is over the cap' $(CHECKS)/cases/slvt/run.log \
	    || { tail -n 20 $(CHECKS)/cases/slvt/run.log; echo "slvt-bad-input: FAIL, the stage stopped for another reason"; exit 1; }
	@echo "slvt-bad-input: the final stage failed on the SLVT cap, as it must"
