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
# top_stage STAGE, UPSTREAM DONE, UPSTREAM FILE, ENV
# ----------------------------------------------------------------------------
# Each stage runs flow/top/STAGE.tcl, and reruns when the content of what it
# reads changes, the slice's views included.
define top_stage
$$(top_DIR)/$(1)/inputs.sha: $(2) stamps-always
	@$$(STAMP) $$@ $(3) $$(STAGE_TCL) $$(FLOW_COMMON)/scan.tcl $$(filter-out flow/top/picture.tcl,$$(wildcard flow/top/*.tcl)) \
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
  NETLIST=$(abspath $(top_DIR)/synth/tsu_top.v)))
$(eval $(call top_stage,place,$(top_DIR)/floorplan/done,$(top_DIR)/floorplan/floorplan.odb,\
  INPUT_DB=$(abspath $(top_DIR)/floorplan/floorplan.odb)))
$(eval $(call top_stage,cts,$(top_DIR)/place/done,$(top_DIR)/place/place.odb,\
  INPUT_DB=$(abspath $(top_DIR)/place/place.odb)))
$(eval $(call top_stage,route,$(top_DIR)/cts/done,$(top_DIR)/cts/cts.odb,\
  INPUT_DB=$(abspath $(top_DIR)/cts/cts.odb)))
$(eval $(call top_stage,final,$(top_DIR)/route/done,$(top_DIR)/route/route.odb,\
  INPUT_DB=$(abspath $(top_DIR)/route/route.odb)))

# ----------------------------------------------------------------------------
# Pictures from DEF, drawn by OpenROAD's own viewer
# ----------------------------------------------------------------------------
$(top_DIR)/%/layout.png: $(top_DIR)/%/done flow/top/picture.tcl
	cd $(@D) && QT_QPA_PLATFORM=offscreen SLICE_LEF=$(abspath $(top_SLICE_LEF)) \
	  PICTURE_DEF=$(abspath $(@D))/$*.def PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="" \
	  $(OPENROAD) -no_init -exit $(CURDIR)/flow/top/picture.tcl > picture.log 2>&1

.PHONY: image-top
image-top: $(top_DIR)/place/layout.png
