# ============================================================================
# eco.mk : write-port move on the routed top, and its gates
# ============================================================================
# The revision starts from the routed base top. ECO_BASE_DIR names the
# folder of its final stage (final.odb, final.spef, final.def).
ECO_BASE_DIR  ?= $(BUILD)/top/final
ECO_SLICE_LEF ?= $(top_SLICE_LEF)
eco_DIR       := $(BUILD)/eco
eco_SDC       := eco/tsu_top_eco.sdc
# The move stage measures the reference register's late clock arrival,
# with which the later stages read the fabric outputs' budget as sign-off
# does (eco/tsu_top_eco.sdc).
ECO_LATENCY_FILE := $(eco_DIR)/move/output_latency.txt
# The move and route stages' repairs aim this far above the fabric outputs'
# budget; the final stage reads the budget as sign-off does.
ECO_OUTPUT_MARGIN := 20.0
eco_ENV        = LEVEL_DIR=$(CURDIR)/flow/top SDC=$(abspath $(eco_SDC)) THREADS=$(THREADS) \
                 SLICE_LEF=$(abspath $(ECO_SLICE_LEF))

# ----------------------------------------------------------------------------
# eco_stage STAGE, SCRIPT, UPSTREAM DONE, FILES IT READS, ENV, SETTINGS
# ----------------------------------------------------------------------------
# Each stage reruns when the content of what it reads changes.
define eco_stage
$$(eco_DIR)/$(1)/inputs.sha: $(3) stamps-always
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(4) $(2) $$(STAGE_TCL) flow/top/settings.tcl flow/top/paths.tcl \
	  flow/constraints/tsu_top.sdc $$(eco_SDC) $$(ECO_SLICE_LEF) "word:$$(PNR_VERSION)" $(6)

$$(eco_DIR)/$(1)/done: $$(eco_DIR)/$(1)/inputs.sha
	@rm -f $$@
	@echo "== $(1)-eco"
	cd $$(@D) && $$(eco_ENV) STAGE_DIR=$$(abspath $$(@D)) $(5) \
	  $$(PNR_RUN) $$(CURDIR)/$(2) > log.txt 2>&1 || { tail -20 log.txt; exit 1; }
	@cat $$(@D)/summary.txt 2>/dev/null || true
	@touch $$@
endef

$(eval $(call eco_stage,move,eco/move.tcl,$(ECO_BASE_DIR)/final.odb,\
  $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef,\
  INPUT_DB=$(abspath $(ECO_BASE_DIR)/final.odb) ECO_BASE_DIR=$(abspath $(ECO_BASE_DIR)) \
  ECO_OUTPUT_MARGIN=$(ECO_OUTPUT_MARGIN),word:margin=$(ECO_OUTPUT_MARGIN)))
$(eval $(call eco_stage,route,eco/route.tcl,$(eco_DIR)/move/done,\
  $(eco_DIR)/move/move.odb $(eco_DIR)/move/held.txt $(ECO_LATENCY_FILE) tools/eco_hooks.tcl flow/top/pad_trim.tcl eco/pad_raise.tcl,\
  INPUT_DB=$(abspath $(eco_DIR)/move/move.odb) ECO_HELD=$(abspath $(eco_DIR)/move/held.txt) \
  ECO_OUTPUT_LATENCY_FILE=$(abspath $(ECO_LATENCY_FILE)) ECO_OUTPUT_MARGIN=$(ECO_OUTPUT_MARGIN) \
  ECO_HOOKS=$(CURDIR)/tools/eco_hooks.tcl,word:margin=$(ECO_OUTPUT_MARGIN)))
$(eval $(call eco_stage,final,flow/top/final.tcl,$(eco_DIR)/route/done,\
  $(eco_DIR)/route/route.odb $(ECO_LATENCY_FILE) $(FLOW_COMMON)/final.tcl,\
  INPUT_DB=$(abspath $(eco_DIR)/route/route.odb) ECO_OUTPUT_LATENCY_FILE=$(abspath $(ECO_LATENCY_FILE))))

# Stream merge with the slice's own GDS, as for the base top
$(eco_DIR)/final/final.gds: $(eco_DIR)/final/done
	cd $(@D) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $$(sed -n 's/^lef //p' views.txt) --reference-dir . > gds.log 2>&1
	cd $(@D) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=tsu_top -rd in_def=final.def \
	  -rd in_files="$$(sed -n 's/^gds //p' views.txt)" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 \
	  || { tail -20 gds.log; exit 1; }

# Picture of the revision's M7 wires, the fabric port's among them, drawn
# by OpenROAD's own viewer
$(eco_DIR)/final/layout.png: $(eco_DIR)/final/done flow/top/picture.tcl
	cd $(@D) && QT_QPA_PLATFORM=offscreen SLICE_LEF=$(abspath $(ECO_SLICE_LEF)) \
	  PICTURE_DEF=$(abspath $(@D))/final.def PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="M7" \
	  PICTURE_RESOLUTION=0.45 $(OPENROAD) -no_init -exit $(CURDIR)/flow/top/picture.tcl > picture.log 2>&1

.PHONY: move-eco route-eco final-eco eco-top image-eco
image-eco: $(eco_DIR)/final/layout.png
move-eco: $(eco_DIR)/move/done
route-eco: $(eco_DIR)/route/done
final-eco: $(eco_DIR)/final/done
eco-top: $(eco_DIR)/final/final.gds

# ----------------------------------------------------------------------------
# Disturbed instances against the base
# ----------------------------------------------------------------------------
ECO_SLICE_DEF ?= $(BUILD)/slice/final/final.def
ECO_DISTURBED  = $(PYTHON) scripts/targets/eco_disturbed.py --base $(ECO_BASE_DIR)/final.def

.PHONY: check-eco-disturbed check-eco-disturbed-fault
check-eco-disturbed: $(call eco_flow,$(eco_DIR)/final/done)
	$(ECO_DISTURBED) --eco $(eco_DIR)/final/final.def --slice-base $(ECO_SLICE_DEF) --slice-eco $(ECO_SLICE_DEF)

# The revised top with every synthesized gate one site east, far more
# instances moved than the top may have
check-eco-disturbed-fault: $(call eco_flow,$(eco_DIR)/final/done)
	@mkdir -p $(eco_DIR)/fault
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$2 ~ /^_[0-9]+_$$/ && $$0 ~ /PLACED \(/ { sub(/PLACED \( [0-9]+/, "PLACED ( " $$(NF-4) + 54) } \
	  { print }' $(eco_DIR)/final/final.def > $(eco_DIR)/fault/final.def
	$(EXPECT_FAIL) --pattern '^CHECK FAIL eco_disturbed: top' -- \
	  $(ECO_DISTURBED) --eco $(eco_DIR)/fault/final.def --slice-base $(ECO_SLICE_DEF) --slice-eco $(ECO_SLICE_DEF)

# ----------------------------------------------------------------------------
# Gates after the top's flow
# ----------------------------------------------------------------------------
# The same routed checks and slack gate as the base top, on the revision's
# configuration and its final summary.
# NO_FLOW=1 runs the gates on layouts already built.
eco_flow   = $(if $(NO_FLOW),,$(1))
ECO_SIGNOFF = $(or $(SIGNOFF_RUN),$(SIGNOFF) run)

.PHONY: test-eco test-routed-eco test-early-eco test-slack-eco
test-routed-eco: $(call eco_flow,eco-top)
	$(ECO_SIGNOFF) signoff/tsu_top_eco.toml --only $(ROUTED_CHECKS_LARGE) --out $(SIGNOFF_OUT)/ci_top_eco_routed

# The revision's constraints on its final layout, with ideal clocks
test-early-eco: $(call eco_flow,eco-top)
	$(ECO_SIGNOFF) signoff/tsu_top_eco.toml --early $(eco_DIR)/final/final.def --out $(SIGNOFF_OUT)/ci_top_eco_early

test-slack-eco: $(call eco_flow,eco-top)
	$(PYTHON) scripts/check_stage_slack.py $(eco_DIR)/final/summary.txt tsu_top_eco signoff/pending

test-eco: $(call eco_flow,eco-top)
	$(MAKE) -k test-routed-eco test-early-eco test-slack-eco check-eco-disturbed check-eco-disturbed-fault equiv-eco-top
