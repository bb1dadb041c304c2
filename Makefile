# ----------------------------------------------------------------------------
# Makefile : Rowan-DM synthesis, sign-off and CI
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
PYTHON       := python3

# Speed grade: the 900 MHz grade of release 1.0 by default, GRADE=1ghz for
# the 1 GHz one. A grade has its own sign-off configurations (NAME_1ghz),
# design files, constraints and build folder, so both build side by side.
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD        := build$(if $(GRADE),/$(GRADE))
export GRADE
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF      := signoff
SIGNOFF_HOME := /opt/signoff

LEVELS := dm_cluster dm_hub rowan_dm

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/eco.mk
include flow/round.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A step is redone when the content of its inputs changes, not their dates,
# since every checkout lays the files anew. The stamp is rewritten only when
# the sums differ.
#   $(call content_stamp,INPUT_FILES,SETTINGS_TEXT)
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new && echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# The RTL of a level, as its design file lists it
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)$(GRADE_SUFFIX).json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The top keeps its partitions as black boxes. Their views come from layout.
BLACK_BOXES_rowan_dm := dm_cluster dm_hub

# Both grades synthesize at the 900 MHz constraints, so that the 1 GHz grade
# lays out the released netlist. Synthesized at 1 GHz, the cluster grew 7% in
# area and would start at 57% in the released outline instead of 54%.
$(foreach level,$(LEVELS),$(eval SYNTH_SDC_$(level) := constraints/$(level).func.sdc))

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# $(call synth_rules,LEVEL)
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call content_stamp,$(call design_files,$(1)) designs/$(1)$(GRADE_SUFFIX).json $(SYNTH_SDC_$(1)) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_DONT_USE))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha256
	@printf '%s\n' $(call design_files,$(1)) > $(BUILD)/$(1)/synth/files.txt
	@echo "synthesis of $(1)"
	@$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(SYNTH_SDC_$(1)),$(BUILD)/$(1)/synth/files.txt,$(BLACK_BOXES_$(1))) \
	    || { tail -n 30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@$(PYTHON) tools/synth_summary.py $(BUILD)/$(1)/synth > $(BUILD)/$(1)/synth/summary.txt
	@cat $(BUILD)/$(1)/synth/summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth synth-cluster synth-hub synth-top
synth-cluster: $(BUILD)/dm_cluster/synth/synth.v
synth-hub:     $(BUILD)/dm_hub/synth/synth.v
synth-top:     $(BUILD)/rowan_dm/synth/synth.v
synth: synth-cluster synth-hub synth-top

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------

.PHONY: bench
bench:
	$(SIGNOFF) run signoff/rowan_dm$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench -j $(THREADS)

# Revision B: the patched RTL against the model's revision B
.PHONY: bench-revb
bench-revb: revb-rtl
	$(SIGNOFF) run signoff/rowan_dm$(GRADE_SUFFIX)_revb.toml --only lock,design,bench --out $(BUILD)/signoff/bench_revb -j $(THREADS)

# ----------------------------------------------------------------------------
# Early sign-off: constraints on the synthesized netlists
# ----------------------------------------------------------------------------

.PHONY: early early-cluster early-hub early-top
early-cluster: $(BUILD)/dm_cluster/synth/synth.v
	$(SIGNOFF) run signoff/dm_cluster$(GRADE_SUFFIX).toml --early $< -j $(THREADS)
early-hub: $(BUILD)/dm_hub/synth/synth.v
	$(SIGNOFF) run signoff/dm_hub$(GRADE_SUFFIX).toml --early $< -j $(THREADS)
early-top: $(BUILD)/rowan_dm/synth/synth.v
	$(SIGNOFF) run signoff/rowan_dm$(GRADE_SUFFIX).toml --early $< -j $(THREADS)
early: early-cluster early-hub early-top

# ----------------------------------------------------------------------------
# Equivalence of the placed cluster against its RTL
# ----------------------------------------------------------------------------

# The netlist after global placement, with the scan chains stitched. Tap
# cells have no function and no Liberty, so they stay out of it.
EQUIV_CLUSTER := $(BUILD)/dm_cluster/equivalence

$(EQUIV_CLUSTER)/placed.v: $(BUILD)/dm_cluster/3_place.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $< $@ > $(@D)/export.tcl
	$(PNR) $(PNR_FLAGS) $(@D)/export.tcl > $(@D)/export.log 2>&1 || { tail -n 20 $(@D)/export.log; exit 1; }

.PHONY: equivalence-cluster
equivalence-cluster: $(EQUIV_CLUSTER)/placed.v $(BUILD)/dm_cluster/synth/synth.v
	$(call prove_equivalence,dm_cluster,$(EQUIV_CLUSTER),$<,$(BUILD)/dm_cluster/synth/files.txt,$(BUILD)/dm_cluster/synth/stages)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The cluster is placed, so its early run reads the placed DEF with its taps.
# The hub and the top are judged on their synthesized netlists.
.PHONY: early-placed-cluster
early-placed-cluster: place-dm_cluster
	$(SIGNOFF) run signoff/dm_cluster$(GRADE_SUFFIX).toml --early $(BUILD)/dm_cluster/3_place.def -j $(THREADS)

# The 1 GHz grade's configurations are read and held to the lock. Its
# layout stays out of CI, which builds the 900 MHz grade.
GRADE_CONFIGS := dm_cluster_1ghz dm_hub_1ghz rowan_dm_1ghz dm_cluster_1ghz_revb rowan_dm_1ghz_revb \
                 dm_hub_1ghz_round rowan_dm_1ghz_round rowan_dm_1ghz_revb_round

.PHONY: grade-configs
grade-configs:
	@$(MAKE) --no-print-directory GRADE=1ghz revb-rtl round-rtl
	@for config in $(GRADE_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --only lock,design --out build/signoff/configs/$$config -j $(THREADS) || exit 1; \
	done

CI_STEPS := tools-check bench-revb bench-round bench-periods synth early-hub early-top place-dm_cluster \
            early-placed-cluster equivalence-cluster check-floorplan-dm_cluster grade-configs

# The bank's bench with its coverage and mutants takes half of CI alone, so
# it runs beside the other steps, on cores of its own, once the tools are
# checked. Its log follows theirs. Every step runs, and the last line
# counts them; a step that can't run, or leaves no status, fails.
CI_BESIDE := bench
CI_DIR    := $(BUILD)/ci

.PHONY: ci
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@passed=0; failed=0; failures=; beside=; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=pass; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; result=fail; \
	    fi; \
	    echo "---- $$step: $$result, $$(( $$(date +%s) - start )) s"; \
	    if [ -z "$$beside" ]; then \
	        ( start=$$(date +%s); $(MAKE) --no-print-directory $(CI_BESIDE) > $(CI_DIR)/$(CI_BESIDE).log 2>&1; \
	          echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$(CI_BESIDE).status ) & \
	        beside=$$!; \
	    fi; \
	done; \
	wait $$beside; \
	echo "==== $(CI_BESIDE), beside the steps above"; \
	cat $(CI_DIR)/$(CI_BESIDE).log; \
	read status seconds < $(CI_DIR)/$(CI_BESIDE).status || status=missing; \
	if [ "$$status" = 0 ]; then passed=$$((passed + 1)); result=pass; \
	else failed=$$((failed + 1)); failures="$$failures $(CI_BESIDE)"; result=fail; fi; \
	echo "---- $(CI_BESIDE): $$result, $${seconds:-?} s"; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off of every level, one run at a time
# ----------------------------------------------------------------------------

# Each whole run takes most of the machine's memory at this size, so the
# levels run one after another, partitions first, then the ECO's, the hand-off
# and the comparisons of views and models with flat timing. Every step
# runs even after a failure, and its time goes to the step report.
SIGNOFF_STEPS := synth final-all views-dm_cluster views-dm_hub \
                 $(addprefix signoff-,$(addsuffix $(GRADE_SUFFIX),dm_cluster dm_hub rowan_dm)) checks \
                 eco equivalence-eco $(addprefix signoff-,$(addsuffix $(GRADE_SUFFIX)_revb,dm_cluster rowan_dm)) \
                 round $(addprefix signoff-,dm_hub$(GRADE_SUFFIX)_round rowan_dm$(GRADE_SUFFIX)_round \
                   rowan_dm$(GRADE_SUFFIX)_revb_round) \
                 compare-masks handoff compare-views compare-models memory-paths
SIGNOFF_REPORT := $(BUILD)/signoff/steps.rpt

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_REPORT))
	@printf '%-28s %8s  %s\n' step seconds result > $(SIGNOFF_REPORT)
	@failures=; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=fail; failures="$$failures $$step"; fi; \
	    printf '%-28s %8d  %s\n' $$step $$(( $$(date +%s) - start )) $$result >> $(SIGNOFF_REPORT); \
	done; \
	cat $(SIGNOFF_REPORT); \
	if [ -n "$$failures" ]; then echo "failed:$$failures" >&2; exit 1; fi

# One whole run of one configuration. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures, and RELEASE=1 runs
# every level at the release bars, where nothing may stay pending and extra
# benches do not count. SIGNOFF_THREADS gives a whole run more cores than
# the layout's stages take: its figures do not depend on the count, and its
# DRC windows and mutants run side by side.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS ?= $(THREADS)
RELEASE         ?=
SIGNOFF_RUN     := $(SIGNOFF_FLAGS) $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_CONFIGS := $(addsuffix $(GRADE_SUFFIX),dm_cluster dm_hub rowan_dm) \
                   $(addsuffix $(GRADE_SUFFIX)_revb,dm_cluster rowan_dm) \
                   dm_hub$(GRADE_SUFFIX)_round rowan_dm$(GRADE_SUFFIX)_round rowan_dm$(GRADE_SUFFIX)_revb_round
$(foreach config,$(SIGNOFF_CONFIGS),$(eval signoff-$(config): ; $(SIGNOFF) run signoff/$(config).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN)))

.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# A release builds both grades from empty and signs off every configuration
# of both at the release bars: the spare base in both revisions and metal
# revision 1 on both, sixteen in all, with the own checks, the mask
# comparison, the hand-off of the four products and the comparisons of
# views and models with flat timing. The layouts and views are then set
# against the release's own sums (RELEASE_SUMS); where that file does not
# exist yet, make release-sums writes it from this build. The sums of
# releases 1.0 and 1.1 stay with their commits. Every step runs, and the
# last lines say which failed.
RELEASE_VERSION := 1.2
RELEASE_SUMS    := runs/release_$(subst .,_,$(RELEASE_VERSION)).sha256
RELEASE_REPORT  := build/release/steps.rpt

# $(call release_files,BUILD,GRADE_FOLDER): the files of a grade, relative
# to BUILD
release_files = $(foreach level,$(LAYOUT_LEVELS),$(2)$(level)/6_final.def $(2)$(level)/6_final.gds) \
                $(patsubst $(1)/%,%,$(foreach block,$(PARTITIONS) revb/dm_cluster round/dm_hub, \
                    $(wildcard $(1)/$(2)$(block)/views/*.lef $(1)/$(2)$(block)/views/*.lib))) \
                $(addprefix $(2),revb/dm_cluster/6_final.def revb/dm_cluster/6_final.gds revb/rowan_dm/6_final.gds) \
                $(addprefix $(2),round/dm_hub/6_final.def round/dm_hub/6_final.gds round/rowan_dm/6_final.def \
                    round/rowan_dm/6_final.gds round_b/rowan_dm/6_final.gds) \
                $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(2)handoff/$(revision)/,$(HANDOFF_FILES)))

.PHONY: release compare-release release-sums
release:
	@mkdir -p $(dir $(RELEASE_REPORT))
	@printf '%-28s %8s  %s\n' step seconds result > $(RELEASE_REPORT)
	@failures=; \
	run_step() { \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory "$$@"; then result=pass; else result=fail; failures="$$failures $$1"; fi; \
	    printf '%-28s %8d  %s\n' "$$*" $$(( $$(date +%s) - start )) $$result >> $(RELEASE_REPORT); \
	    [ $$result = pass ]; \
	}; \
	run_step signoff RELEASE=1 GRADE=1ghz; \
	run_step signoff RELEASE=1; \
	run_step bench-periods; \
	run_step mask-bad-input; \
	if [ -f $(RELEASE_SUMS) ]; then run_step compare-release; \
	else run_step release-sums; echo "$(RELEASE_SUMS) written: commit it with the release"; fi; \
	cat $(RELEASE_REPORT); \
	if [ -n "$$failures" ]; then echo "failed:$$failures" >&2; exit 1; fi

# Both grades against the release's sums, file by file
compare-release:
	@cd build && sha256sum --check --strict $(CURDIR)/$(RELEASE_SUMS)

# The sums of both grades of a release, built from empty in RELEASE_BUILD
RELEASE_BUILD ?= build
release-sums:
	@cd $(RELEASE_BUILD) && { \
	    echo "# Generated by make release-sums from release $(RELEASE_VERSION), built from an empty folder"; \
	    sha256sum $(sort $(call release_files,$(RELEASE_BUILD),) $(call release_files,$(RELEASE_BUILD),1ghz/)); \
	    } > $(CURDIR)/$(RELEASE_SUMS)

# ----------------------------------------------------------------------------
# IR feed points of the partitions
# ----------------------------------------------------------------------------

# The committed files are regenerated from the final DEF here; a difference
# in git status means the floorplan's straps moved.
.PHONY: power-sources
power-sources: $(BUILD)/dm_cluster/6_final.def $(BUILD)/dm_hub/6_final.def
	python3 scripts/power_sources.py $(BUILD)/dm_cluster/6_final.def signoff/dm_cluster$(GRADE_SUFFIX).sources.toml
	python3 scripts/power_sources.py $(BUILD)/dm_hub/6_final.def signoff/dm_hub$(GRADE_SUFFIX).sources.toml
