# ============================================================================
# signoff.mk : CI steps and the whole sign-off of every level
# ============================================================================
SIGNOFF      ?= signoff
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_RUN   = $(SIGNOFF) run -j $(SIGNOFF_JOBS)
PYTHON       ?= python3

# Each test target builds the layout it judges first, unless NO_FLOW is set:
# the step graphs below build every layout in steps of their own, and a
# step must never restart a stage that another step is building.
layout = $(if $(NO_FLOW),,$(1))

# ----------------------------------------------------------------------------
# Function: lock, design description, testbench, mutants, coverage
# ----------------------------------------------------------------------------
.PHONY: test-function-top test-function-slice
test-function-top:
	$(SIGNOFF_RUN) signoff/tsu_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_function

test-function-slice:
	$(SIGNOFF_RUN) signoff/tsu_slice.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_slice_function

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------
.PHONY: test-flow-slice test-flow-top
test-flow-slice: handoff-slice image-slice

test-flow-top: test-flow-slice handoff-top image-top image-top-final

# ----------------------------------------------------------------------------
# Constraints and taps on the placed layouts
# ----------------------------------------------------------------------------
.PHONY: test-early-slice test-early-top
test-early-slice: $(call layout,test-flow-slice)
	$(SIGNOFF_RUN) signoff/tsu_slice.toml --early $(BUILD)/slice/place/place.def --out $(SIGNOFF_OUT)/ci_slice_early

test-early-top: $(call layout,test-flow-top)
	$(SIGNOFF_RUN) signoff/tsu_top.toml --early $(BUILD)/top/place/place.def --out $(SIGNOFF_OUT)/ci_top_early

# ----------------------------------------------------------------------------
# Routed levels: sign-off's layout and timing groups
# ----------------------------------------------------------------------------
# At the top and the ECO revision, sign-off's constraint audit (sdc,
# constrained, exceptions) on the routed layout runs about an hour a mode,
# one core each, so CI audits their constraints on the placed or final
# layout with ideal clocks (--early), and the whole runs of make signoff
# audit them on the routed layouts with their parasitics.
ROUTED_CHECKS       := placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions
ROUTED_CHECKS_LARGE := placement,macros,grid,routing,antenna,slack

.PHONY: test-routed-slice test-routed-top
test-routed-slice: $(call layout,test-flow-slice)
	$(SIGNOFF_RUN) signoff/tsu_slice.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ci_slice_routed

test-routed-top: $(call layout,test-flow-top)
	$(SIGNOFF_RUN) signoff/tsu_top.toml --only $(ROUTED_CHECKS_LARGE) --out $(SIGNOFF_OUT)/ci_top_routed

# ----------------------------------------------------------------------------
# Equivalence of each level's last netlist, and its planted fault
# ----------------------------------------------------------------------------
.PHONY: test-equiv
test-equiv: $(call layout,test-flow-top)
	$(MAKE) equiv-slice equiv-top equiv-slice-fault

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS := $(addprefix --lef ,$(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
                  $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeram7_128x64.lef \
                  $(BUILD)/slice/abstract/tsu_slice.lef)

.PHONY: test-floorplan test-floorplan-fault
test-floorplan: $(call layout,test-flow-top)
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(BUILD)/slice/place/place.def \
	  --floorplan-def $(BUILD)/slice/floorplan/floorplan.def \
	  $(FLOORPLAN_LEFS) --settings flow/slice/settings.tcl --top-layer M6
	$(PYTHON) scripts/check_floorplan.py --level top --def $(BUILD)/top/place/place.def \
	  $(FLOORPLAN_LEFS) --settings flow/top/settings.tcl --top-layer M7

# A copy of the placed slice with one sector pin moved to the south edge
test-floorplan-fault: $(call layout,test-flow-slice)
	@mkdir -p $(BUILD)/floorplan_fault
	$(PYTHON) scripts/floorplan_fault.py $(BUILD)/slice/place/place.def $(BUILD)/floorplan_fault/place.def
	@if $(PYTHON) scripts/check_floorplan.py --level slice --def $(BUILD)/floorplan_fault/place.def \
	  $(FLOORPLAN_LEFS) --settings flow/slice/settings.tcl --top-layer M6 > $(BUILD)/floorplan_fault/check.log; then \
	  echo "floorplan check passed a moved pin"; exit 1; \
	else \
	  grep FAIL $(BUILD)/floorplan_fault/check.log; echo "floorplan check failed on the moved pin, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Final slack of each level against the pending list
# ----------------------------------------------------------------------------
.PHONY: test-slack-top
test-slack-top: $(call layout,test-flow-top)
	$(PYTHON) scripts/check_stage_slack.py $(BUILD)/slice/final/summary.txt tsu_slice signoff/pending
	$(PYTHON) scripts/check_stage_slack.py $(BUILD)/top/final/summary.txt tsu_top signoff/pending

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# A step of graph G runs the command G.run.STEP with its output in
# FOLDER/STEP.log. It waits for the steps in G.after.STEP and is skipped
# when one of them did not pass, so that no check reads a stale layout, and
# it waits for those in G.wait.STEP whatever their verdict. The steps of a
# lane run one after another, and the lanes side by side, so a graph's
# threads are at most the sum of its lanes' budgets.
STEPS      = $(PYTHON) scripts/steps.py
STEP_CHECK = $(MAKE) -j1 --no-print-directory NO_FLOW=1
STEP_BUILD = $(MAKE) -j1 --no-print-directory

.PHONY: FORCE_STEP
FORCE_STEP:

# step GRAPH, FOLDER, STEP
define step
$(2)/$(3).status: $$(patsubst %,$(2)/%.status,$$($(1).after.$(3)) $$($(1).wait.$(3))) FORCE_STEP
	@$$(STEPS) run --dir $(2) --name $(3) $$(addprefix --after ,$$($(1).after.$(3))) \
	  $$(if $$($(1).expect.$(3)),--expect '$$($(1).expect.$(3))') $$(addprefix --report ,$$($(1).report.$(3))) \
	  -- $$($(1).run.$(3))
endef

# lane GRAPH, STEPS: each step waits for the one before it
lane = $(foreach pair,$(join $(patsubst %,%:,$(wordlist 1,$(words $(2)),start $(2))),$(2)),\
         $(if $(filter start:%,$(pair)),,$(eval $(1).wait.$(lastword $(subst :, ,$(pair))) += $(firstword $(subst :, ,$(pair))))))

# ECO revision, once its stage and its configuration are in the checkout
ECO_STAGE   ?= $(if $(wildcard eco/eco.mk),yes)
ECO_SIGNOFF ?= $(if $(ECO_STAGE),$(wildcard signoff/tsu_top_eco.toml))

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
# Three lanes of 8, 4 and 3 threads. The layout lane builds the slice, the
# top to its placement, then to GDS, and runs the top's routed groups. The
# sign-off lane runs the function checks beside the slice's flow, the
# slice's groups beside the top's flow, then the ECO stage and its gates.
# The checks lane takes the short checks and the equivalence proofs.
CI_DIR          := $(BUILD)/ci
CI_JOBS         := 3
CI_LANE_LAYOUT  := flow-slice flow-top-place flow-top routed-top
CI_LANE_SIGNOFF := function-top early-slice routed-slice $(if $(ECO_STAGE),eco-top test-eco)
CI_LANE_CHECKS  := model-check bench-refusal function-slice floorplan-fault equiv-slice early-top floorplan equiv-top slack-top
CI_STEPS        := $(CI_LANE_LAYOUT) $(CI_LANE_SIGNOFF) $(CI_LANE_CHECKS)

ci.run.flow-slice      = $(STEP_BUILD) THREADS=8 test-flow-slice
ci.run.flow-top-place  = $(STEP_BUILD) THREADS=8 place-top image-top
ci.run.flow-top        = $(STEP_BUILD) THREADS=8 test-flow-top
ci.run.routed-top      = $(STEP_CHECK) SIGNOFF_JOBS=8 test-routed-top
ci.run.function-top    = $(STEP_CHECK) SIGNOFF_JOBS=4 test-function-top
ci.run.early-slice     = $(STEP_CHECK) SIGNOFF_JOBS=4 test-early-slice
ci.run.routed-slice    = $(STEP_CHECK) SIGNOFF_JOBS=4 test-routed-slice
ci.run.eco-top         = $(STEP_BUILD) THREADS=4 eco-top
ci.run.test-eco        = $(STEP_BUILD) THREADS=4 SIGNOFF_JOBS=4 test-eco
ci.run.model-check     = $(STEP_CHECK) model-check
ci.run.bench-refusal   = $(STEP_CHECK) bench BENCH_TESTS="$(BENCH_LONG_TESTS)"
ci.run.function-slice  = $(STEP_CHECK) SIGNOFF_JOBS=3 test-function-slice
ci.run.floorplan-fault = $(STEP_CHECK) test-floorplan-fault
ci.run.equiv-slice     = $(STEP_CHECK) EQUIV_THREADS=3 equiv-slice-fault
ci.run.early-top       = $(STEP_CHECK) SIGNOFF_JOBS=3 test-early-top
ci.run.floorplan       = $(STEP_CHECK) test-floorplan
ci.run.equiv-top       = $(STEP_CHECK) EQUIV_THREADS=3 equiv-top
ci.run.slack-top       = $(STEP_CHECK) test-slack-top

ci.report.function-top   := $(SIGNOFF_OUT)/ci_top_function/report.json
ci.report.function-slice := $(SIGNOFF_OUT)/ci_slice_function/report.json
ci.report.early-slice    := $(SIGNOFF_OUT)/ci_slice_early/report.json
ci.report.early-top      := $(SIGNOFF_OUT)/ci_top_early/report.json
ci.report.routed-slice   := $(SIGNOFF_OUT)/ci_slice_routed/report.json
ci.report.routed-top     := $(SIGNOFF_OUT)/ci_top_routed/report.json

ci.after.flow-top-place  := flow-slice
ci.after.flow-top        := flow-top-place
ci.after.routed-top      := flow-top
ci.after.early-slice     := flow-slice
ci.after.routed-slice    := flow-slice
ci.after.eco-top         := flow-top
ci.after.test-eco        := eco-top
ci.after.floorplan-fault := flow-slice
ci.after.equiv-slice     := flow-slice
ci.after.early-top       := flow-top-place
ci.after.floorplan       := flow-slice flow-top-place
ci.after.equiv-top       := flow-top
ci.after.slack-top       := flow-top

$(call lane,ci,$(CI_LANE_LAYOUT))
$(call lane,ci,$(CI_LANE_SIGNOFF))
$(call lane,ci,$(CI_LANE_CHECKS))
$(foreach name,$(CI_STEPS),$(eval $(call step,ci,$(CI_DIR),$(name))))

.PHONY: test ci-steps
test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) -j$(CI_JOBS) -k --no-print-directory ci-steps

ci-steps: $(patsubst %,$(CI_DIR)/%.status,$(CI_STEPS))
	@$(STEPS) verdicts --dir $(CI_DIR) --output $(CI_DIR)/verdicts.txt --title ci $(CI_STEPS) \
	  $(if $(ECO_STAGE),,--note "no ECO stage in this checkout (eco/eco.mk), so its gates did not run")

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Outside CI. Two lanes of 10 and 5 threads. The levels lane builds the
# slice, the top and the ECO revision to GDS, then runs the whole sign-off of
# the top and of the ECO revision, never two at once. The scripts lane runs
# the slice's whole sign-off beside the top's flow, then the project's own
# checks and their faults, on the base and again on the ECO revision's final
# layout, and the IR sums of both revisions once their reports exist.
SIGNOFF_STEPS_DIR := $(SIGNOFF_OUT)/steps
SIGNOFF_STEP_JOBS := 2
SIGNOFF_LANE_LEVELS := build-slice build-top $(if $(ECO_STAGE),build-eco) \
                       signoff-tsu_top $(if $(ECO_SIGNOFF),signoff-tsu_top_eco)
SIGNOFF_ECO_CHECKS  := $(if $(ECO_STAGE),check-slvt-eco check-slvt-eco-fault check-scan-eco check-scan-eco-fault \
                         check-xcheck-eco check-xcheck-eco-fault check-clock-eco check-clock-eco-fault \
                         flat-timing-eco flat-timing-eco-fault check-idle-power-eco check-idle-power-eco-fault)
SIGNOFF_LANE_CHECKS := check-xcheck check-xcheck-fault check-ir-fault signoff-tsu_slice model-check bench-refusal \
                       check-slvt check-slvt-fault check-util check-util-fault \
                       check-scan check-scan-top check-scan-fault check-xcheck-netlist \
                       check-clock check-clock-fault flat-timing flat-timing-fault \
                       $(SIGNOFF_ECO_CHECKS) check-idle-power check-idle-power-fault check-ir \
                       $(if $(ECO_SIGNOFF),check-ir-eco)
SIGNOFF_STEPS := build-slice build-top $(if $(ECO_STAGE),build-eco) signoff-tsu_slice signoff-tsu_top \
                 $(if $(ECO_SIGNOFF),signoff-tsu_top_eco) \
                 $(filter-out $(SIGNOFF_LANE_LEVELS) signoff-tsu_slice,$(SIGNOFF_LANE_CHECKS))

# whole_run CONFIGURATION, CORES. SIGNOFF_RECORD=1 writes each run's
# figures to runs/signoff.csv, for a release run whose record is committed.
SIGNOFF_RECORD ?=
whole_run = $(SIGNOFF) run signoff/$(1).toml -j $(2) --out $(SIGNOFF_OUT)/$(1) $(if $(SIGNOFF_RECORD),--record)

so.run.build-slice = $(STEP_BUILD) THREADS=8 handoff-slice
so.run.build-top   = $(STEP_BUILD) THREADS=8 handoff-top
so.run.build-eco   = $(STEP_BUILD) THREADS=8 eco-top
so.after.build-top := build-slice
so.after.build-eco := build-top

so.run.signoff-tsu_slice   = $(call whole_run,tsu_slice,5)
so.run.signoff-tsu_top     = $(call whole_run,tsu_top,10)
so.run.signoff-tsu_top_eco = $(call whole_run,tsu_top_eco,10)
$(foreach level,tsu_slice tsu_top tsu_top_eco,\
  $(eval so.expect.signoff-$(level) := SIGNOFF PASS)\
  $(eval so.report.signoff-$(level) := $(SIGNOFF_OUT)/$(level)/report.json))
so.after.signoff-tsu_slice     := build-slice
so.after.signoff-tsu_top       := build-top
so.wait.signoff-tsu_top        := signoff-tsu_slice
so.after.signoff-tsu_top_eco   := build-eco

# Scripts read the routed netlists of both levels, check-ir both reports
$(foreach check,$(filter-out model-check bench-refusal check-xcheck check-xcheck-fault check-ir-fault signoff-tsu_slice check-ir check-ir-eco,$(SIGNOFF_LANE_CHECKS)),\
  $(eval so.run.$(check) = $$(STEP_CHECK) THREADS=4 FLAT_THREADS=4 XCHECK_THREADS=2 $(check))\
  $(eval so.after.$(check) := build-slice build-top))
so.run.model-check       = $(STEP_CHECK) model-check
so.run.bench-refusal     = $(STEP_CHECK) bench BENCH_TESTS="$(BENCH_LONG_TESTS)"
so.run.check-xcheck       = $(STEP_CHECK) XCHECK_THREADS=2 check-xcheck
so.run.check-xcheck-fault = $(STEP_CHECK) XCHECK_THREADS=2 check-xcheck-fault
so.run.check-ir-fault     = $(STEP_CHECK) check-ir-fault
so.run.check-ir           = $(STEP_CHECK) check-ir
$(foreach check,$(SIGNOFF_ECO_CHECKS),$(eval so.after.$(check) := build-slice build-top build-eco))
so.wait.check-ir          := signoff-tsu_slice signoff-tsu_top $(if $(ECO_SIGNOFF),signoff-tsu_top_eco)
so.run.check-ir-eco       = $(STEP_CHECK) check-ir-eco
so.wait.check-ir-eco      := signoff-tsu_slice signoff-tsu_top_eco

$(call lane,so,$(SIGNOFF_LANE_LEVELS))
$(call lane,so,$(SIGNOFF_LANE_CHECKS))
$(foreach name,$(SIGNOFF_STEPS),$(eval $(call step,so,$(SIGNOFF_STEPS_DIR),$(name))))

.PHONY: signoff signoff-steps
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) -j$(SIGNOFF_STEP_JOBS) -k --no-print-directory signoff-steps

signoff-steps: $(patsubst %,$(SIGNOFF_STEPS_DIR)/%.status,$(SIGNOFF_STEPS))
	@$(STEPS) verdicts --dir $(SIGNOFF_STEPS_DIR) --output $(SIGNOFF_OUT)/verdicts.txt --title signoff \
	  $(SIGNOFF_STEPS) $(if $(ECO_STAGE),,--note "no ECO stage in this checkout (eco/eco.mk), so the ECO revision was neither built nor signed off") \
	  $(if $(ECO_STAGE),$(if $(ECO_SIGNOFF),,--note "no signoff/tsu_top_eco.toml, so the ECO revision was not signed off"))
