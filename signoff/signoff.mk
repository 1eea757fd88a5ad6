# ============================================================================
# signoff.mk : sign-off runs and the continuous-integration test
# ============================================================================
SIGNOFF     ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
PYTHON      ?= python3

# ----------------------------------------------------------------------------
# Function: lock, design description, testbench, mutants, coverage
# ----------------------------------------------------------------------------
.PHONY: test-function-top test-function-slice
test-function-top:
	$(SIGNOFF) run signoff/tsu_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_function

test-function-slice:
	$(SIGNOFF) run signoff/tsu_slice.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_slice_function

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
test-early-slice: test-flow-slice
	$(SIGNOFF) run signoff/tsu_slice.toml --early $(BUILD)/slice/place/place.def --out $(SIGNOFF_OUT)/ci_slice_early

test-early-top: test-flow-top
	$(SIGNOFF) run signoff/tsu_top.toml --early $(BUILD)/top/place/place.def --out $(SIGNOFF_OUT)/ci_top_early

# ----------------------------------------------------------------------------
# Routed levels: sign-off's layout and timing groups
# ----------------------------------------------------------------------------
ROUTED_CHECKS := placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions

.PHONY: test-routed-slice test-routed-top
test-routed-slice: test-flow-slice
	$(SIGNOFF) run signoff/tsu_slice.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ci_slice_routed

test-routed-top: test-flow-top
	$(SIGNOFF) run signoff/tsu_top.toml --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)/ci_top_routed

# ----------------------------------------------------------------------------
# Equivalence of each level's last netlist, and its planted fault
# ----------------------------------------------------------------------------
.PHONY: test-equiv
test-equiv: test-flow-top
	$(MAKE) equiv-slice equiv-top equiv-slice-fault

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS := $(addprefix --lef ,$(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
                  $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeram7_128x64.lef \
                  $(BUILD)/slice/abstract/tsu_slice.lef)

.PHONY: test-floorplan test-floorplan-fault
test-floorplan: test-flow-top
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(BUILD)/slice/place/place.def \
	  --floorplan-def $(BUILD)/slice/floorplan/floorplan.def \
	  $(FLOORPLAN_LEFS) --settings flow/slice/settings.tcl --top-layer M6
	$(PYTHON) scripts/check_floorplan.py --level top --def $(BUILD)/top/place/place.def \
	  $(FLOORPLAN_LEFS) --settings flow/top/settings.tcl --top-layer M7

# A copy of the placed slice with one sector pin moved to the south edge
test-floorplan-fault: test-flow-slice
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
test-slack-top: test-flow-top
	$(PYTHON) scripts/check_stage_slack.py $(BUILD)/slice/final/summary.txt tsu_slice signoff/pending
	$(PYTHON) scripts/check_stage_slack.py $(BUILD)/top/final/summary.txt tsu_top signoff/pending

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
.PHONY: test
test:
	$(MAKE) -k model-check test-function-top test-function-slice test-early-slice test-early-top \
	  test-routed-slice test-routed-top test-equiv test-floorplan test-floorplan-fault test-slack-top
