# ============================================================================
# top.mk : synthesis and layout stages of tsu_top
# ============================================================================
top_DIR   := $(BUILD)/top
top_SDC   := flow/constraints/tsu_top.sdc
top_RTL   ?= rtl/lib/tsu_pkg.sv \
             $(filter-out rtl/lib/tsu_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
             rtl/slice/tsu_slice.sv \
             $(sort $(wildcard rtl/top/*.sv))
top_BOXES := tsu_slice

# The slice's abstract and timing views from its placed database; until it
# exists, a stand-in outline under build/top/standin.
top_SLICE_LEF ?= $(firstword $(wildcard $(BUILD)/slice/abstract/tsu_slice.lef) \
                             $(BUILD)/top/standin/tsu_slice_standin.lef)
top_SLICE_VIEWS = $(wildcard $(basename $(top_SLICE_LEF))_slow.lib $(basename $(top_SLICE_LEF))_fast.lib \
                             $(basename $(top_SLICE_LEF))_typical.lib)
top_ENV = LEVEL_DIR=$(CURDIR)/flow/top SDC=$(abspath $(top_SDC)) THREADS=$(THREADS) \
          SLICE_LEF=$(abspath $(top_SLICE_LEF))

# ----------------------------------------------------------------------------
# Synthesis, the slice as a black box
# ----------------------------------------------------------------------------
$(top_DIR)/synth/inputs.sha: stamps-always
	@$(STAMP) $@ $(top_RTL) $(top_SDC) tools/synth.tcl tools/tools.mk \
	  word:boxes=$(top_BOXES) "word:$(SYNTH_VERSION)"

$(top_DIR)/synth/tsu_top.v: $(top_DIR)/synth/inputs.sha
	@rm -f $@
	@echo "== synth-top"
	printf '%s\n' $(abspath $(top_RTL)) > $(@D)/files.f
	cd $(@D) && THREADS=$(THREADS) $(SYNTH_RUN) tsu_top $(abspath $(@D)) files.f \
	  $(abspath $(top_SDC)) $(top_BOXES) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true

.PHONY: synth-top
synth-top: $(top_DIR)/synth/tsu_top.v

# ----------------------------------------------------------------------------
# top_stage STAGE, UPSTREAM DONE, UPSTREAM FILE, ENV, SCRIPTS IT SOURCES
# ----------------------------------------------------------------------------
# Each stage runs flow/top/STAGE.tcl, and reruns when the content of what it
# reads changes, the slice's views included.
define top_stage
$$(top_DIR)/$(1)/inputs.sha: $(2) stamps-always
	@$$(STAMP) $$@ $(3) $$(STAGE_TCL) flow/top/settings.tcl flow/top/$(1).tcl $(5) \
	  $$(top_SDC) $$(top_SLICE_LEF) $$(top_SLICE_VIEWS) "word:$$(PNR_VERSION)"

$$(top_DIR)/$(1)/done: $$(top_DIR)/$(1)/inputs.sha
	@rm -f $$@
	@echo "== $(1)-top"
	cd $$(@D) && $$(top_ENV) STAGE_DIR=$$(abspath $$(@D)) $(4) \
	  $$(PNR_RUN) $$(CURDIR)/flow/top/$(1).tcl > log.txt 2>&1 \
	  || { tail -20 log.txt; exit 1; }
	@cat $$(@D)/summary.txt 2>/dev/null || true
	@touch $$@

.PHONY: $(1)-top
$(1)-top: $$(top_DIR)/$(1)/done
endef

$(eval $(call top_stage,floorplan,$(top_DIR)/synth/tsu_top.v,$(top_DIR)/synth/tsu_top.v,\
  NETLIST=$(abspath $(top_DIR)/synth/tsu_top.v),\
  $(FLOW_COMMON)/scan.tcl flow/top/grid.tcl flow/top/pins.tcl))
$(eval $(call top_stage,place,$(top_DIR)/floorplan/done,$(top_DIR)/floorplan/floorplan.odb,\
  INPUT_DB=$(abspath $(top_DIR)/floorplan/floorplan.odb),\
  $(FLOW_COMMON)/scan.tcl flow/top/scan_chains.tcl flow/top/pins.tcl flow/top/channel_drivers.tcl flow/top/paths.tcl))
$(eval $(call top_stage,cts,$(top_DIR)/place/done,$(top_DIR)/place/place.odb,\
  INPUT_DB=$(abspath $(top_DIR)/place/place.odb),\
  flow/top/clock_branches.tcl flow/top/clock_balance.tcl flow/top/clock_pads.tcl flow/top/port_leaves.tcl \
  flow/top/clock_report.tcl flow/top/paths.tcl))
$(eval $(call top_stage,route,$(top_DIR)/cts/done,$(top_DIR)/cts/cts.odb,\
  INPUT_DB=$(abspath $(top_DIR)/cts/cts.odb),\
  flow/top/clock_pads.tcl flow/top/paths.tcl))
$(eval $(call top_stage,repair,$(top_DIR)/route/done,$(top_DIR)/route/route.odb,\
  INPUT_DB=$(abspath $(top_DIR)/route/route.odb),\
  flow/top/paths.tcl))
$(eval $(call top_stage,close,$(top_DIR)/repair/done,$(top_DIR)/repair/repair.odb,\
  INPUT_DB=$(abspath $(top_DIR)/repair/repair.odb) CLOSE_HOOKS=$(CURDIR)/tools/close_hooks.tcl,\
  tools/close_hooks.tcl flow/top/pad_trim.tcl flow/top/port_leaves.tcl flow/top/clock_pads.tcl flow/top/paths.tcl))
$(eval $(call top_stage,final,$(top_DIR)/close/done,$(top_DIR)/close/close.odb,\
  INPUT_DB=$(abspath $(top_DIR)/close/close.odb),\
  $(FLOW_COMMON)/final.tcl flow/top/paths.tcl))

# Stream merge: cells, queue RAMs and the slice's own GDS into the routed DEF.
# The banks have no layout; the slice's stream carries their pin metal, for
# its own banks and the line buffer's.
$(top_DIR)/final/final.gds: $(top_DIR)/final/done $(BUILD)/slice/final/final.gds
	cd $(@D) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $$(sed -n 's/^lef //p' views.txt) --reference-dir . > gds.log 2>&1
	cd $(@D) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=tsu_top -rd in_def=final.def \
	  -rd in_files="$$(sed -n 's/^gds //p' views.txt)" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 \
	  || { tail -20 gds.log; exit 1; }

.PHONY: gds-top final-top handoff-top
gds-top: $(top_DIR)/final/final.gds
final-top: $(top_DIR)/final/final.gds

# Hand-off views of the top in one folder
$(top_DIR)/handoff/done: $(top_DIR)/final/final.gds
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(top_DIR)/final/final.gds $(@D)/tsu_top.gds
	cp $(top_DIR)/final/final.v $(@D)/tsu_top.v
	cp $(top_DIR)/final/final.spef $(@D)/tsu_top.spef
	cp $(top_DIR)/final/final.def $(@D)/tsu_top.def
	cp $(top_SDC) $(@D)/tsu_top.sdc
	@touch $@

handoff-top: $(top_DIR)/handoff/done

# ----------------------------------------------------------------------------
# Pictures from DEF, drawn by OpenROAD's own viewer
# ----------------------------------------------------------------------------
$(top_DIR)/%/layout.png: $(top_DIR)/%/done flow/top/picture.tcl
	cd $(@D) && QT_QPA_PLATFORM=offscreen SLICE_LEF=$(abspath $(top_SLICE_LEF)) \
	  PICTURE_DEF=$(abspath $(@D))/$*.def PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="" \
	  $(OPENROAD) -no_init -exit $(CURDIR)/flow/top/picture.tcl > picture.log 2>&1

.PHONY: image-top image-top-final
image-top: $(top_DIR)/place/layout.png
image-top-final: $(top_DIR)/final/layout.png
