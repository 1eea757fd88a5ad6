# ============================================================================
# handoff.mk : hand-off views of the slice and both top revisions
# ============================================================================
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# Routed database and stream of each revision. Another run's files (a frozen
# copy, say) can be named on make's command line.
handoff_slice_DB  ?= $(BUILD)/slice/final/final.odb
handoff_slice_GDS ?= $(BUILD)/slice/final/final.gds
handoff_base_DB   ?= $(BUILD)/top/final/final.odb
handoff_base_GDS  ?= $(BUILD)/top/final/final.gds

# The top is loaded with the slice views handed off beside it
HANDOFF_SLICE_LEF = $(HANDOFF_DIR)/slice/tsu_slice.lef
HANDOFF_TOP_ENV   = SLICE_LEF=$(abspath $(HANDOFF_SLICE_LEF))
HANDOFF_TOP_NEEDS = $(HANDOFF_DIR)/slice/done

# ----------------------------------------------------------------------------
# handoff_corner NAME, DESIGN, LEVEL, CORNER, SDC, ENV, NEEDS
# ----------------------------------------------------------------------------
# One session a corner writes the corner's timing view. The slow session
# also extracts the parasitics and writes the abstract and the netlist.
define handoff_corner
$$(HANDOFF_DIR)/$(1)/$(2)_$(4).lib: $$(HANDOFF_WORK)/$(1)/ready $(5) $$(FLOW_COMMON)/handoff.tcl $(7) \
  $(if $(filter-out slow,$(4)),$$(HANDOFF_DIR)/$(1)/$(2)_slow.lib)
	@rm -f $$@
	@echo "== handoff-$(1) $(4)"
	cd $$(HANDOFF_WORK)/$(1) && LEVEL_DIR=$$(CURDIR)/flow/$(3) SDC=$$(abspath $(5)) THREADS=$$(THREADS) \
	  STAGE_DIR=$$(abspath $$(@D)) CORNERS=$(4) INPUT_DB=$$(abspath $$(handoff_$(1)_DB)) $(6) \
	  $$(PNR_RUN) $$(CURDIR)/$$(FLOW_COMMON)/handoff.tcl > log_$(4).txt 2>&1 \
	  || { tail -20 log_$(4).txt; exit 1; }
	@test -s $$@
endef

# ----------------------------------------------------------------------------
# handoff_mode NAME, DESIGN, LEVEL, MODE, SDC, ENV, NEEDS
# ----------------------------------------------------------------------------
# The mode's constraints as they stand on the routed level, with its
# extraction read so that the port delays follow the routed tree
define handoff_mode
$$(HANDOFF_DIR)/$(1)/$(2)_$(4).sdc: $(5) $$(HANDOFF_DIR)/$(1)/$(2)_slow.lib $$(FLOW_COMMON)/handoff_sdc.tcl $(7)
	@rm -f $$@
	@echo "== handoff-$(1) $(4)"
	cd $$(HANDOFF_WORK)/$(1) && LEVEL_DIR=$$(CURDIR)/flow/$(3) SDC=$$(abspath $(5)) THREADS=$$(THREADS) \
	  STAGE_DIR=$$(abspath $$(@D)) MODE=$(4) INPUT_DB=$$(abspath $$(handoff_$(1)_DB)) \
	  SPEF=$$(abspath $$(HANDOFF_DIR)/$(1)/$(2)_slow.spef) $(6) \
	  $$(PNR_RUN) $$(CURDIR)/$$(FLOW_COMMON)/handoff_sdc.tcl > log_$(4).txt 2>&1 \
	  || { tail -20 log_$(4).txt; exit 1; }
	@test -s $$@
endef

# ----------------------------------------------------------------------------
# handoff_revision NAME, DESIGN, LEVEL, SDC, ENV, NEEDS
# ----------------------------------------------------------------------------
define handoff_revision
$(1)_HANDOFF_FILES := $$(addprefix $$(HANDOFF_DIR)/$(1)/$(2), \
  .gds .lef .v $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc))

# Sessions start once the revision's stream exists, which its database
# precedes
$$(HANDOFF_WORK)/$(1)/ready: $$(handoff_$(1)_GDS)
	@mkdir -p $$(@D) $$(HANDOFF_DIR)/$(1)
	@touch $$@

$$(foreach corner,$$(HANDOFF_CORNERS),$$(eval $$(call handoff_corner,$(1),$(2),$(3),$$(corner),$(4),$(5),$(6))))
$$(foreach mode,$$(HANDOFF_MODES),$$(eval $$(call handoff_mode,$(1),$(2),$(3),$$(mode),$(4),$(5),$(6))))

# Written by the slow session, some before its view, so each is dated after it
$$(HANDOFF_DIR)/$(1)/$(2).lef $$(HANDOFF_DIR)/$(1)/$(2).v $$(HANDOFF_DIR)/$(1)/$(2)_slow.spef: \
  $$(HANDOFF_DIR)/$(1)/$(2)_slow.lib
	@test -s $$@ && touch $$@
$$(HANDOFF_DIR)/$(1)/$(2)_typical.spef $$(HANDOFF_DIR)/$(1)/$(2)_fast.spef: $$(HANDOFF_DIR)/$(1)/$(2)_slow.spef
	cp $$< $$@

$$(HANDOFF_DIR)/$(1)/$(2).gds: $$(handoff_$(1)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

# Read back: the abstract and every timing view, then the netlist with each
# corner's SPEF under each mode's constraints
$$(HANDOFF_DIR)/$(1)/done: $$($(1)_HANDOFF_FILES) $$(FLOW_COMMON)/handoff_check.tcl
	@rm -f $$@
	@for check in views $$(HANDOFF_MODES); do \
	  ( cd $$(HANDOFF_WORK)/$(1) && LEVEL_DIR=$$(CURDIR)/flow/$(3) HANDOFF=$$(abspath $$(@D)) CHECK=$$$$check \
	    THREADS=$$(THREADS) $(5) $$(OPENROAD) -no_init -exit $$(CURDIR)/$$(FLOW_COMMON)/handoff_check.tcl \
	    > check_$$$$check.txt 2>&1 ) || { tail -20 $$(HANDOFF_WORK)/$(1)/check_$$$$check.txt; exit 1; }; \
	  grep "^handoff_check" $$(HANDOFF_WORK)/$(1)/check_$$$$check.txt; \
	done
	cd $$(@D) && sha256sum $$(notdir $$($(1)_HANDOFF_FILES)) > SHA256SUMS
	@touch $$@

.PHONY: handoff-$(1)-views
handoff-$(1)-views: $$(HANDOFF_DIR)/$(1)/done
HANDOFF_REVISIONS += $(1)
endef

# ----------------------------------------------------------------------------
# Slice and base top
# ----------------------------------------------------------------------------
$(eval $(call handoff_revision,slice,tsu_slice,slice,$(slice_SDC),,))
$(eval $(call handoff_revision,base,tsu_top,top,$(top_SDC),$(HANDOFF_TOP_ENV),$(HANDOFF_TOP_NEEDS)))

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# Built only where the ECO stage's makefile, read ahead of this one, names
# its folder (eco_DIR) and its constraints (eco_SDC). The ECO's scripts go
# into the revision's folder as they stand in eco/.
ifdef eco_DIR
ifndef eco_SDC
$(error handoff.mk: eco_DIR is set but eco_SDC is not, so the ECO revision has no constraints)
endif
handoff_eco_DB  ?= $(eco_DIR)/final/final.odb
handoff_eco_GDS ?= $(eco_DIR)/final/final.gds
ECO_SCRIPTS     ?= eco

# The ECO's SDC reads the base's, so both are its inputs
$(eval $(call handoff_revision,eco,tsu_top,top,$(eco_SDC),$(HANDOFF_TOP_ENV),$(HANDOFF_TOP_NEEDS) $(top_SDC)))

$(HANDOFF_WORK)/eco/scripts.done: $(HANDOFF_DIR)/eco/done $(shell find $(ECO_SCRIPTS) -type f 2>/dev/null)
	@test -d $(ECO_SCRIPTS) || { echo "handoff.mk: no ECO scripts in $(ECO_SCRIPTS)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/eco/eco && cp -r $(ECO_SCRIPTS) $(HANDOFF_DIR)/eco/eco
	@touch $@

handoff-eco-views: $(HANDOFF_WORK)/eco/scripts.done
endif

.PHONY: handoff
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-views)

# ----------------------------------------------------------------------------
# Read-back check on bad views
# ----------------------------------------------------------------------------
# The slice's folder with one Liberty pin renamed, then with its slow SPEF
# cut after the first thousand nets
HANDOFF_FAULT = $(HANDOFF_WORK)/fault
HANDOFF_FAULT_CHECK = cd $(HANDOFF_FAULT)/work && CHECK=$(1) LEVEL_DIR=$(CURDIR)/flow/slice \
  HANDOFF=$(abspath $(HANDOFF_FAULT))/slice THREADS=$(THREADS) \
  $(OPENROAD) -no_init -exit $(CURDIR)/$(FLOW_COMMON)/handoff_check.tcl

.PHONY: check-handoff-fault
check-handoff-fault: $(HANDOFF_DIR)/slice/done
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/slice $(HANDOFF_FAULT)/work
	cp $(HANDOFF_WORK)/slice/ports.txt $(HANDOFF_FAULT)/work/
	ln -s $(abspath $(HANDOFF_DIR))/slice/tsu_slice* $(HANDOFF_FAULT)/slice/
	rm $(HANDOFF_FAULT)/slice/tsu_slice_slow.lib
	sed 's/pin("tile_busy")/pin("tile_idle")/' $(HANDOFF_DIR)/slice/tsu_slice_slow.lib \
	  > $(HANDOFF_FAULT)/slice/tsu_slice_slow.lib
	$(EXPECT_FAIL) --pattern '^handoff_check: FAIL tsu_slice_slow.lib and tsu_slice.lef name different pins' -- \
	  sh -c '$(call HANDOFF_FAULT_CHECK,views)'
	ln -sf $(abspath $(HANDOFF_DIR))/slice/tsu_slice_slow.lib $(HANDOFF_FAULT)/slice/
	rm $(HANDOFF_FAULT)/slice/tsu_slice_slow.spef
	awk '/^\*D_NET/ { nets++ } nets <= 1000 { print }' $(HANDOFF_DIR)/slice/tsu_slice_slow.spef \
	  > $(HANDOFF_FAULT)/slice/tsu_slice_slow.spef
	$(EXPECT_FAIL) --pattern '^handoff_check: FAIL [0-9]+ loaded drivers not in the SPEF' -- \
	  sh -c '$(call HANDOFF_FAULT_CHECK,func)'
