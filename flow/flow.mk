# ============================================================================
# flow.mk : synthesis and layout stages, one set of targets a level
# ============================================================================
PYTHON      ?= python3
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
FLOW_COMMON := flow/common
STAMP        = $(PYTHON) $(FLOW_COMMON)/stamp.py
STAGE_TCL   := $(FLOW_COMMON)/kit.tcl $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/report.tcl \
               tools/layout_hooks.tcl tools/tools.mk

.PHONY: stamps-always
stamps-always:

# Each stage reruns when the content of what it reads changes: its stamp
# (inputs.sha) is rewritten only then, and make goes by the stamp's date.

# ----------------------------------------------------------------------------
# layout_stage LEVEL, STAGE, UPSTREAM DONE, UPSTREAM FILE, EXTRA INPUTS, ENV
# ----------------------------------------------------------------------------
define layout_stage
$$(BUILD)/$(1)/$(2)/inputs.sha: $(3) stamps-always
	@$$(STAMP) $$@ $(4) $$(STAGE_TCL) $$(FLOW_COMMON)/$(2).tcl $(5) \
	  $$(wildcard flow/$(1)/*.tcl) $$($(1)_SDC) "word:$$(PNR_VERSION)"

$$(BUILD)/$(1)/$(2)/done: $$(BUILD)/$(1)/$(2)/inputs.sha
	@rm -f $$@
	@echo "== $(2)-$(1)"
	cd $$(@D) && LEVEL_DIR=$$(CURDIR)/flow/$(1) SDC=$$(abspath $$($(1)_SDC)) THREADS=$$(THREADS) \
	  STAGE_DIR=$$(abspath $$(@D)) $(6) \
	  $$(PNR_RUN) $$(CURDIR)/$$(FLOW_COMMON)/$(2).tcl > log.txt 2>&1 \
	  || { tail -20 log.txt; exit 1; }
	@cat $$(@D)/summary.txt 2>/dev/null || true
	@touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $$(BUILD)/$(1)/$(2)/done
endef

# ----------------------------------------------------------------------------
# level_flow LEVEL, TOP MODULE
# ----------------------------------------------------------------------------
# The level's makefile sets LEVEL_RTL (ordered), LEVEL_SDC and LEVEL_BOXES
# (modules kept as black boxes) before calling this.
define level_flow
$(1)_DIR := $$(BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth/inputs.sha: stamps-always
	@$$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk \
	  word:boxes=$$($(1)_BOXES) "word:$$(SYNTH_VERSION)"

$$($(1)_DIR)/synth/$(2).v: $$($(1)_DIR)/synth/inputs.sha
	@rm -f $$@
	@echo "== synth-$(1)"
	printf '%s\n' $$(abspath $$($(1)_RTL)) > $$(@D)/files.f
	cd $$(@D) && THREADS=$$(THREADS) $$(SYNTH_RUN) $(2) $$(abspath $$(@D)) files.f \
	  $$(abspath $$($(1)_SDC)) $$($(1)_BOXES) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log || true

.PHONY: synth-$(1)
synth-$(1): $$($(1)_DIR)/synth/$(2).v

# Layout stages
$$(eval $$(call layout_stage,$(1),floorplan,$$($(1)_DIR)/synth/$(2).v,$$($(1)_DIR)/synth/$(2).v,\
  $$(FLOW_COMMON)/scan.tcl,NETLIST=$$(abspath $$($(1)_DIR)/synth/$(2).v)))
$$(eval $$(call layout_stage,$(1),place,$$($(1)_DIR)/floorplan/done,$$($(1)_DIR)/floorplan/floorplan.odb,\
  $$(FLOW_COMMON)/scan.tcl,INPUT_DB=$$(abspath $$($(1)_DIR)/floorplan/floorplan.odb)))
$$(eval $$(call layout_stage,$(1),cts,$$($(1)_DIR)/place/done,$$($(1)_DIR)/place/place.odb,,\
  INPUT_DB=$$(abspath $$($(1)_DIR)/place/place.odb)))
$$(eval $$(call layout_stage,$(1),route,$$($(1)_DIR)/cts/done,$$($(1)_DIR)/cts/cts.odb,,\
  INPUT_DB=$$(abspath $$($(1)_DIR)/cts/cts.odb)))
$$(eval $$(call layout_stage,$(1),final,$$($(1)_DIR)/route/done,$$($(1)_DIR)/route/route.odb,,\
  INPUT_DB=$$(abspath $$($(1)_DIR)/route/route.odb)))

# Stream merge: cells' layouts into the routed DEF. The banks have no
# layout; their pin metal is drawn from their LEF, so that the level's grid
# vias over them do not stand alone (rule M4.W.3) wherever the stream is
# used, and the level above finds the block drawn as in this stream.
$$($(1)_DIR)/final/final.gds: $$($(1)_DIR)/final/done $$(FLOW_COMMON)/blackbox_pins.py
	cd $$(@D) && $$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $$$$(sed -n 's/^lef //p' views.txt) --reference-dir . > gds.log 2>&1
	cd $$(@D) && $$(PYTHON) $$(CURDIR)/$$(FLOW_COMMON)/blackbox_pins.py bank_pins.gds klayout.lyt \
	  fakeregfile_64x64 $$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef >> gds.log 2>&1
	cd $$(@D) && GDS_ALLOW_EMPTY='fake.*' $$(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=final.def \
	  -rd in_files="$$$$(sed -n 's/^gds //p' views.txt) bank_pins.gds" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 \
	  || { tail -20 gds.log; exit 1; }

.PHONY: gds-$(1)
gds-$(1): $$($(1)_DIR)/final/final.gds
final-$(1): $$($(1)_DIR)/final/final.gds

# Timing views, one session a corner, from the SDC without driving cells
$$($(1)_DIR)/abstract/view.sdc: $$($(1)_DIR)/final/done $$($(1)_SDC)
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$($(1)_SDC) > $$@

$$($(1)_DIR)/abstract/done: $$($(1)_DIR)/abstract/view.sdc $$(FLOW_COMMON)/abstract.tcl \
                            $$(FLOW_COMMON)/abstract_pins.py $$(FLOW_COMMON)/abstract_cuts.py
	@rm -f $$@
	@for corner in slow typical fast; do \
	  ( cd $$(@D) && LEVEL_DIR=$$(CURDIR)/flow/$(1) SDC=$$(abspath $$(@D))/view.sdc THREADS=$$(THREADS) \
	    STAGE_DIR=$$(abspath $$(@D)) CORNERS=$$$$corner INPUT_DB=$$(abspath $$($(1)_DIR)/final/final.odb) \
	    SPEF=$$(abspath $$($(1)_DIR)/final/final.spef) \
	    $$(PNR_RUN) $$(CURDIR)/$$(FLOW_COMMON)/abstract.tcl > log_$$$$corner.txt 2>&1 ) \
	  || { tail -20 $$(@D)/log_$$$$corner.txt; exit 1; }; \
	done
	@touch $$@

.PHONY: abstract-$(1)
abstract-$(1): $$($(1)_DIR)/abstract/done

# Hand-off views of the level in one folder
$$($(1)_DIR)/handoff/done: $$($(1)_DIR)/final/final.gds $$($(1)_DIR)/abstract/done
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp $$($(1)_DIR)/final/final.gds $$(@D)/$(2).gds
	cp $$($(1)_DIR)/final/final.v $$(@D)/$(2).v
	cp $$($(1)_DIR)/final/final.spef $$(@D)/$(2).spef
	cp $$($(1)_DIR)/abstract/$(2).lef $$($(1)_DIR)/abstract/$(2)_*.lib $$(@D)/
	cp $$($(1)_SDC) $$(@D)/$(2).sdc
	@touch $$@

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_DIR)/handoff/done

# Pictures from DEF, drawn by OpenROAD's own viewer
$$($(1)_DIR)/%/layout.png: $$($(1)_DIR)/%/done $$(FLOW_COMMON)/image.tcl
	cd $$(@D) && QT_QPA_PLATFORM=offscreen LEVEL_DIR=$$(CURDIR)/flow/$(1) \
	  DEF=$$(abspath $$(@D))/$$*.def IMAGE=$$(abspath $$@) \
	  $$(OPENROAD) -exit $$(CURDIR)/$$(FLOW_COMMON)/image.tcl > image.log 2>&1

.PHONY: image-$(1)
image-$(1): $$($(1)_DIR)/place/layout.png $$($(1)_DIR)/final/layout.png
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
slice_RTL   ?= rtl/lib/tsu_pkg.sv \
               $(filter-out rtl/lib/tsu_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
               $(sort $(wildcard rtl/slice/*.sv))
slice_SDC   := flow/constraints/tsu_slice.sdc
slice_BOXES :=

$(eval $(call level_flow,slice,tsu_slice))
