# ============================================================================
# targets.mk : checks of the targets that sign-off does not measure
# ============================================================================
PYTHON      ?= python3
BUILD       ?= build
TARGETS     := scripts/targets
TARGETS_DIR := $(BUILD)/targets
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(KIT_LEF_DIR)/fakeregfile_64x64.lef $(KIT_LEF_DIR)/fakeram7_128x64.lef
EXPECT_FAIL := $(PYTHON) $(TARGETS)/expect_failure.py

# Latest result of a level: routed first, synthesis last
latest = $(firstword $(wildcard $(if $(2),$(BUILD)/$(1)/final/$(2)) $(if $(3),$(BUILD)/$(1)/route/$(3)) \
                                $(if $(4),$(BUILD)/$(1)/cts/$(4)) $(if $(5),$(BUILD)/$(1)/place/$(5))) $(6))

# Final layout of the ECO revision, as its stage writes it
ECO_FINAL_DIR     ?= $(BUILD)/eco/final
ECO_FINAL_NETLIST ?= $(ECO_FINAL_DIR)/final.v
ECO_FINAL_SPEF    ?= $(ECO_FINAL_DIR)/final.spef

.PHONY: check-targets check-targets-faults check-targets-eco check-targets-eco-faults

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
SLVT_SLICE ?= $(call latest,slice,final.v,route.def,cts.def,place.v,$(BUILD)/slice/synth/tsu_slice.v)
SLVT_TOP   ?= $(call latest,top,final.v,route.def,cts.def,place.v,$(BUILD)/top/synth/tsu_top.v)
SLVT_LIMIT ?= 32

.PHONY: check-slvt check-slvt-fault
check-slvt:
	$(PYTHON) $(TARGETS)/slvt_share.py --slice $(SLVT_SLICE) --top $(SLVT_TOP) --limit $(SLVT_LIMIT)

# Every RVT and LVT cell of the slice made SLVT
check-slvt-fault:
	@mkdir -p $(TARGETS_DIR)/fault
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(SLVT_SLICE) > $(TARGETS_DIR)/fault/slvt_slice$(suffix $(SLVT_SLICE))
	$(EXPECT_FAIL) --pattern '^CHECK FAIL slvt_share: slice, unit' -- \
	  $(PYTHON) $(TARGETS)/slvt_share.py --slice $(TARGETS_DIR)/fault/slvt_slice$(suffix $(SLVT_SLICE)) \
	  --top $(SLVT_TOP) --limit $(SLVT_LIMIT)

# ECO revision: its top with the same slice
SLVT_ECO_TOP   ?= $(ECO_FINAL_NETLIST)
SLVT_FAULT_ECO := $(TARGETS_DIR)/fault/eco/slvt_top.v

.PHONY: check-slvt-eco check-slvt-eco-fault
check-slvt-eco: $(SLVT_ECO_TOP)
	$(PYTHON) $(TARGETS)/slvt_share.py --slice $(SLVT_SLICE) --top $(SLVT_ECO_TOP) --limit $(SLVT_LIMIT)

# Every RVT and LVT cell of the revision's top made SLVT
check-slvt-eco-fault: $(SLVT_ECO_TOP)
	@mkdir -p $(dir $(SLVT_FAULT_ECO))
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(SLVT_ECO_TOP) > $(SLVT_FAULT_ECO)
	$(EXPECT_FAIL) --pattern '^CHECK FAIL slvt_share: top, unit' -- \
	  $(PYTHON) $(TARGETS)/slvt_share.py --slice $(SLVT_SLICE) --top $(SLVT_FAULT_ECO) --limit $(SLVT_LIMIT)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Judged at synthesis, flops as their scan twins, as the outline is sized;
# the placed and routed figures stand beside it
UTIL_SYNTH        ?= $(BUILD)/slice/synth/tsu_slice.v
UTIL_PLACED       ?= $(wildcard $(BUILD)/slice/place/place.def)
UTIL_ROUTED       ?= $(wildcard $(BUILD)/slice/final/final.def)
UTIL_OUTLINE      ?= $(firstword $(UTIL_ROUTED) $(UTIL_PLACED) $(BUILD)/slice/floorplan/floorplan.def)
UTIL_TOP          ?= $(call latest,top,,,,place.def,$(BUILD)/top/place/place.def)
UTIL_SLICE_LEF    ?= $(firstword $(wildcard $(BUILD)/slice/abstract/tsu_slice.lef) \
                                 $(BUILD)/top/standin/tsu_slice_standin.lef)
UTIL_SCAN_TWINS   := flow/common/kit.tcl
UTIL_SCAN_EXCLUDE ?= $(shell sed -n 's/^set scan_exclude *{\(.*\)}/\1/p' flow/slice/settings.tcl)
UTIL_TARGET       ?= 56
UTIL_TOLERANCE    ?= 1
UTIL_COMMAND       = $(PYTHON) $(TARGETS)/utilization.py --synth $(UTIL_SYNTH) --outline $(UTIL_OUTLINE) \
                     --scan-twins $(UTIL_SCAN_TWINS) --scan-exclude $(foreach pattern,$(UTIL_SCAN_EXCLUDE),'$(pattern)') \
                     --target $(UTIL_TARGET) --tolerance $(UTIL_TOLERANCE)

.PHONY: check-util check-util-fault
check-util:
	$(UTIL_COMMAND) $(if $(UTIL_PLACED),--placed $(UTIL_PLACED)) $(if $(UTIL_ROUTED),--routed $(UTIL_ROUTED)) \
	  $(if $(wildcard $(UTIL_TOP)),--top $(UTIL_TOP)) --lef $(KIT_LEFS) $(UTIL_SLICE_LEF)

# Cell LEFs whose every cell is three times as wide, so the same netlist
# fills far more of the outline
UTIL_FAULT_LEFS := $(foreach vt,R L SL,$(TARGETS_DIR)/fault/cells_$(vt).lef)

$(TARGETS_DIR)/fault/cells_%.lef: $(KIT_LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef
	@mkdir -p $(@D)
	awk '/^MACRO /{ inside = 1 } /^SITE /{ inside = 0 } inside && $$1 == "SIZE" { $$2 = 3 * $$2 } { print }' $< > $@

check-util-fault: $(UTIL_FAULT_LEFS)
	$(EXPECT_FAIL) --pattern '^CHECK FAIL utilization: slice at .* at synthesis, above' -- \
	  $(UTIL_COMMAND) --lef $(filter-out %_1x_220121a.lef,$(KIT_LEFS)) $(UTIL_FAULT_LEFS)

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
XCHECK_DIR   := $(TARGETS_DIR)/xcheck
XCHECK_TEST  ?= +test=idle
XCHECK_SEED  ?= 1
XCHECK_BENCH := $(TARGETS)/tsu_xcheck_tb.sv
XCHECK_ICG   := rtl/models/ICGx1_ASAP7_75t_R.sv

$(XCHECK_DIR)/%/plusargs.txt: FORCE_XCHECK
	@mkdir -p $(@D)
	@echo '$(XCHECK_TEST)' | cmp -s - $@ || echo '$(XCHECK_TEST)' > $@

$(XCHECK_DIR)/rtl/files.f: design.json $(XCHECK_BENCH) $(TARGETS)/sim_files.py FORCE_XCHECK
	$(PYTHON) $(TARGETS)/sim_files.py --design design.json --extra $(XCHECK_ICG) $(XCHECK_BENCH) --output $@

# The completion register keeps its tag from power-up until the first
# descriptor completes
$(XCHECK_DIR)/fault/files.f: design.json $(XCHECK_BENCH) $(TARGETS)/sim_files.py FORCE_XCHECK
	@mkdir -p $(@D)
	sed -e '/done_tag_q   <= .0;/d' \
	    -e 's/done_tag_q   <= found ? grant_tag : 8.d0;/if (found) done_tag_q <= grant_tag;/' \
	    rtl/top/tsu_completion.sv > $(@D)/tsu_completion.sv
	@test $$(diff rtl/top/tsu_completion.sv $(@D)/tsu_completion.sv | grep -c '^>') -eq 1 \
	  || { echo "check-xcheck-fault: the fault was not inserted"; exit 1; }
	$(PYTHON) $(TARGETS)/sim_files.py --design design.json --extra $(XCHECK_ICG) $(XCHECK_BENCH) --output $@
	sed -i 's|$(abspath rtl/top/tsu_completion.sv)|$(abspath $(@D)/tsu_completion.sv)|' $@

# Netlists run with the kit's cell models, timing paths off
KIT_MODEL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS       := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                    $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODEL_DIR)/empty.v
KIT_MODELS_L_SL  := $(TARGETS_DIR)/cells/cells_l_sl.v
XCHECK_NET_TOP   ?= $(call latest,top,final.v,,,place.v,$(BUILD)/top/synth/tsu_top.v)
XCHECK_NET_SLICE ?= $(call latest,slice,final.v,,,place.v,$(BUILD)/slice/synth/tsu_slice.v)

$(KIT_MODELS_L_SL): $(KIT_MODELS) $(TARGETS)/cell_models.py
	$(PYTHON) $(TARGETS)/cell_models.py $(KIT_MODELS) --output $@

$(XCHECK_DIR)/netlist/files.f: design.json $(XCHECK_BENCH) $(TARGETS)/sim_files.py $(KIT_MODELS_L_SL) \
                               $(XCHECK_NET_TOP) $(XCHECK_NET_SLICE) FORCE_XCHECK
	$(PYTHON) $(TARGETS)/sim_files.py --design design.json --netlist $(XCHECK_NET_TOP) $(XCHECK_NET_SLICE) \
	  --cells $(KIT_MODELS) $(KIT_MODELS_L_SL) --extra $(XCHECK_BENCH) --option=-nospecify --output $@

.PHONY: check-xcheck check-xcheck-netlist check-xcheck-fault FORCE_XCHECK
FORCE_XCHECK:

check-xcheck: $(XCHECK_DIR)/rtl/status
	$(PYTHON) $(TARGETS)/xcheck_report.py $(XCHECK_DIR)/rtl/sim.log $< --label rtl

check-xcheck-netlist: $(XCHECK_DIR)/netlist/status
	@echo "netlists: $(XCHECK_NET_TOP) $(XCHECK_NET_SLICE)"
	$(PYTHON) $(TARGETS)/xcheck_report.py $(XCHECK_DIR)/netlist/sim.log $< --label netlist

check-xcheck-fault: $(XCHECK_DIR)/fault/status
	$(EXPECT_FAIL) --pattern '^CHECK FAIL xcheck fault: .* unknown' -- \
	  $(PYTHON) $(TARGETS)/xcheck_report.py $(XCHECK_DIR)/fault/sim.log $< --label fault

# ECO revision: its routed top with the same slice
XCHECK_ECO_TOP      ?= $(ECO_FINAL_NETLIST)
XCHECK_ECO_REGISTER ?= fab_valid_q

# xcheck_netlist_run NAME, TOP NETLIST
define xcheck_netlist_run
$$(XCHECK_DIR)/$(1)/files.f: design.json $$(XCHECK_BENCH) $$(TARGETS)/sim_files.py $$(KIT_MODELS_L_SL) \
                             $(2) $$(XCHECK_NET_SLICE) FORCE_XCHECK
	$$(PYTHON) $$(TARGETS)/sim_files.py --design design.json --netlist $(2) $$(XCHECK_NET_SLICE) \
	  --cells $$(KIT_MODELS) $$(KIT_MODELS_L_SL) --extra $$(XCHECK_BENCH) --option=-nospecify --output $$@
endef

$(eval $(call xcheck_netlist_run,eco,$(XCHECK_ECO_TOP)))
$(eval $(call xcheck_netlist_run,eco/fault,$(XCHECK_DIR)/eco/fault/top.v))

# The fabric valid register of the revision fed from its own output, so
# that it keeps its power-up value through reset
$(XCHECK_DIR)/eco/fault/top.v: $(XCHECK_ECO_TOP) $(TARGETS)/register_fault.py
	@mkdir -p $(@D)
	$(PYTHON) $(TARGETS)/register_fault.py $< --register '$(XCHECK_ECO_REGISTER)' --output $@

.PHONY: check-xcheck-eco check-xcheck-eco-fault
check-xcheck-eco: $(XCHECK_DIR)/eco/status
	@echo "netlists: $(XCHECK_ECO_TOP) $(XCHECK_NET_SLICE)"
	$(PYTHON) $(TARGETS)/xcheck_report.py $(XCHECK_DIR)/eco/sim.log $< --label eco

check-xcheck-eco-fault: $(XCHECK_DIR)/eco/fault/status
	$(EXPECT_FAIL) --pattern '^CHECK FAIL xcheck eco-fault: .* unknown' -- \
	  $(PYTHON) $(TARGETS)/xcheck_report.py $(XCHECK_DIR)/eco/fault/sim.log $< --label eco-fault

# ----------------------------------------------------------------------------
# Clock skew and insertion delay, slice alone and the whole unit
# ----------------------------------------------------------------------------
CLOCK_DIR     ?= $(TARGETS_DIR)/clock
CLOCK_CORNERS := SS FF
CLOCK_SLICES  := u_slice0 u_slice1 u_slice2 u_slice3
STA_TOOL      ?= sta
OPENROAD      ?= openroad
CLOCK_RUN      = $(STA_TOOL) -no_init -exit
JOIN_SPEF     := scripts/flat_timing/join_spef.py

# Latest stage with a DEF, and whether its clock tree is built
stage_of  = $(firstword $(foreach stage,final route cts place,$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(stage).def),$(stage))))
has_tree  = $(if $(filter final route cts,$(1)),1,0)

CLOCK_SLICE_STAGE := $(call stage_of,slice)
CLOCK_TOP_STAGE   := $(call stage_of,top)

# A routed level brings its own netlist and extracted SPEF. Earlier stages
# get both from their DEF, with wires estimated from the placement. Other
# databases, such as a frozen copy of a routed run, are read by setting the
# four file variables; a final netlist counts as one with its tree.
extracted = $(and $(filter final,$(2)),$(wildcard $(BUILD)/$(1)/final/final.v),$(wildcard $(BUILD)/$(1)/final/final.spef))
CLOCK_SLICE_NETLIST ?= $(if $(call extracted,slice,$(CLOCK_SLICE_STAGE)),$(BUILD)/slice/final/final.v,$(CLOCK_DIR)/slice_$(CLOCK_SLICE_STAGE).v)
CLOCK_SLICE_SPEF    ?= $(if $(call extracted,slice,$(CLOCK_SLICE_STAGE)),$(BUILD)/slice/final/final.spef,$(CLOCK_DIR)/slice_$(CLOCK_SLICE_STAGE).spef)
CLOCK_TOP_NETLIST   ?= $(if $(call extracted,top,$(CLOCK_TOP_STAGE)),$(BUILD)/top/final/final.v,$(CLOCK_DIR)/top_$(CLOCK_TOP_STAGE).v)
CLOCK_TOP_SPEF      ?= $(if $(call extracted,top,$(CLOCK_TOP_STAGE)),$(BUILD)/top/final/final.spef,$(CLOCK_DIR)/top_$(CLOCK_TOP_STAGE).spef)
tree_of              = $(if $(filter %/final.v,$(1)),1,$(call has_tree,$(2)))
CLOCK_SLICE_TREE    ?= $(call tree_of,$(CLOCK_SLICE_NETLIST),$(CLOCK_SLICE_STAGE))
CLOCK_TOP_TREE      ?= $(call tree_of,$(CLOCK_TOP_NETLIST),$(CLOCK_TOP_STAGE))

# def_netlist LEVEL, STAGE, LEF FILES
define def_netlist
$$(CLOCK_DIR)/$(1)_$(2).v $$(CLOCK_DIR)/$(1)_$(2).spef &: $$(BUILD)/$(1)/$(2)/$(2).def $$(TARGETS)/def_netlist.tcl
	@mkdir -p $$(CLOCK_DIR)
	DEF=$$< LEFS="$(3)" OUT_NETLIST=$$(CLOCK_DIR)/$(1)_$(2).v OUT_SPEF=$$(CLOCK_DIR)/$(1)_$(2).spef \
	  $$(OPENROAD) -no_init -threads 2 -exit $$(TARGETS)/def_netlist.tcl \
	  > $$(CLOCK_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $$(CLOCK_DIR)/$(1)_$(2).log; exit 1; }
endef

$(foreach stage,place cts route final,$(eval $(call def_netlist,slice,$(stage),$(KIT_LEFS))))
$(foreach stage,place cts route final,$(eval $(call def_netlist,top,$(stage),$(KIT_LEFS) $(UTIL_SLICE_LEF))))

# One SPEF for the unit, each boundary net joined across its slice pin
$(CLOCK_DIR)/unit.spef: $(CLOCK_SLICE_SPEF) $(CLOCK_TOP_SPEF) $(JOIN_SPEF)
	@mkdir -p $(@D)
	$(PYTHON) $(JOIN_SPEF) --top $(CLOCK_TOP_SPEF) --slice $(CLOCK_SLICE_SPEF) --instances $(CLOCK_SLICES) \
	  --output $@ > $(CLOCK_DIR)/unit_spef.log || { cat $(CLOCK_DIR)/unit_spef.log; rm -f $@; exit 1; }

$(CLOCK_DIR)/slice_%.tsv: $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF) $(TARGETS)/clock_tree.tcl $(TARGETS)/clock_sinks.tcl $(TARGETS)/kit_views.tcl
	@mkdir -p $(@D)
	LEVEL=slice CORNER=$* OUTPUT=$@ SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) SLICE_SPEF=$(CLOCK_SLICE_SPEF) \
	  SLICE_TREE=$(CLOCK_SLICE_TREE) \
	  $(CLOCK_RUN) $(TARGETS)/clock_tree.tcl > $(CLOCK_DIR)/slice_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(CLOCK_DIR)/slice_$*.log; exit 1; }

$(CLOCK_DIR)/unit_%.tsv: $(CLOCK_SLICE_NETLIST) $(CLOCK_TOP_NETLIST) $(CLOCK_DIR)/unit.spef \
                         $(TARGETS)/clock_tree.tcl $(TARGETS)/clock_sinks.tcl $(TARGETS)/kit_views.tcl
	@mkdir -p $(@D)
	LEVEL=unit CORNER=$* OUTPUT=$@ SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
	  UNIT_SPEF=$(CLOCK_DIR)/unit.spef SLICE_TREE=$(CLOCK_SLICE_TREE) TOP_TREE=$(CLOCK_TOP_TREE) \
	  $(CLOCK_RUN) $(TARGETS)/clock_tree.tcl > $(CLOCK_DIR)/unit_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(CLOCK_DIR)/unit_$*.log; exit 1; }

.PHONY: check-clock check-clock-fault
check-clock: $(foreach level,slice unit,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(level)_$(corner).tsv))
	$(PYTHON) $(TARGETS)/clock_report.py $^ --breakdown $(CLOCK_DIR)/breakdown.txt

# Every clock buffer of the slice's tree with an odd index at its level
# turned into a hold delay cell, which delays the sinks behind them against
# the rest
CLOCK_FAULT_DIR := $(CLOCK_DIR)/fault

$(CLOCK_FAULT_DIR)/slice.v: $(CLOCK_SLICE_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/^( *)BUFx[0-9]+[a-z]*_ASAP7_75t_(R|L|SL) (clkbuf_[0-9]+_[0-9]*[13579]_)/\1HB4xp67_ASAP7_75t_R \3/' $< > $@
	@test $$(grep -c '^ *HB4xp67_ASAP7_75t_R clkbuf_' $@) -gt 0 || { echo "check-clock-fault: no buffer changed"; rm -f $@; exit 1; }

$(CLOCK_FAULT_DIR)/slice_%.tsv: $(CLOCK_FAULT_DIR)/slice.v $(CLOCK_SLICE_SPEF) $(TARGETS)/clock_tree.tcl $(TARGETS)/clock_sinks.tcl
	LEVEL=slice CORNER=$* OUTPUT=$@ SLICE_NETLIST=$< SLICE_SPEF=$(CLOCK_SLICE_SPEF) SLICE_TREE=1 \
	  $(CLOCK_RUN) $(TARGETS)/clock_tree.tcl > $(CLOCK_FAULT_DIR)/slice_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(CLOCK_FAULT_DIR)/slice_$*.log; exit 1; }

check-clock-fault: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_FAULT_DIR)/slice_$(corner).tsv)
	$(EXPECT_FAIL) --pattern '^CHECK FAIL clock: slice at SS: (skew|insertion)' -- \
	  $(PYTHON) $(TARGETS)/clock_report.py $^

# ECO revision: the unit with its routed top. The slice is the base's, so
# only the unit is measured again.
CLOCK_ECO_DIR     := $(CLOCK_DIR)/eco
CLOCK_ECO_NETLIST ?= $(ECO_FINAL_NETLIST)
CLOCK_ECO_SPEF    ?= $(ECO_FINAL_SPEF)
CLOCK_TIMEOUT     ?= 1800

$(CLOCK_ECO_DIR)/unit.spef: $(CLOCK_SLICE_SPEF) $(CLOCK_ECO_SPEF) $(JOIN_SPEF)
	@mkdir -p $(@D)
	$(PYTHON) $(JOIN_SPEF) --top $(CLOCK_ECO_SPEF) --slice $(CLOCK_SLICE_SPEF) --instances $(CLOCK_SLICES) \
	  --output $@ > $(@D)/unit_spef.log || { cat $(@D)/unit_spef.log; rm -f $@; exit 1; }

# clock_eco_unit FOLDER, TOP NETLIST
define clock_eco_unit
$(1)/unit_%.tsv: $$(CLOCK_SLICE_NETLIST) $(2) $$(CLOCK_ECO_DIR)/unit.spef \
                 $$(TARGETS)/clock_tree.tcl $$(TARGETS)/clock_sinks.tcl $$(TARGETS)/kit_views.tcl
	@mkdir -p $$(@D)
	LEVEL=unit CORNER=$$* OUTPUT=$$@ SLICE_NETLIST=$$(CLOCK_SLICE_NETLIST) TOP_NETLIST=$(2) \
	  UNIT_SPEF=$$(CLOCK_ECO_DIR)/unit.spef SLICE_TREE=$$(CLOCK_SLICE_TREE) TOP_TREE=1 \
	  timeout $$(CLOCK_TIMEOUT) $$(CLOCK_RUN) $$(TARGETS)/clock_tree.tcl > $(1)/unit_$$*.log 2>&1 \
	  || { rm -f $$@; tail -20 $(1)/unit_$$*.log; exit 1; }
endef

$(eval $(call clock_eco_unit,$(CLOCK_ECO_DIR),$(CLOCK_ECO_NETLIST)))
$(eval $(call clock_eco_unit,$(CLOCK_ECO_DIR)/fault,$(CLOCK_ECO_DIR)/fault/top.v))

# Every leaf buffer of the revision's top tree with an odd index turned
# into a hold delay cell, which delays the top's sinks behind them
$(CLOCK_ECO_DIR)/fault/top.v: $(CLOCK_ECO_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/^( *)BUFx[0-9]+[a-z]*_ASAP7_75t_(R|L|SL) (clkbuf_leaf_[0-9]*[13579]_)/\1HB4xp67_ASAP7_75t_R \3/' $< > $@
	@test $$(grep -c '^ *HB4xp67_ASAP7_75t_R clkbuf_leaf_' $@) -gt 0 || { echo "check-clock-eco-fault: no buffer changed"; rm -f $@; exit 1; }

.PHONY: check-clock-eco check-clock-eco-fault
check-clock-eco: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_ECO_DIR)/unit_$(corner).tsv)
	$(PYTHON) $(TARGETS)/clock_report.py $^ --breakdown $(CLOCK_ECO_DIR)/breakdown.txt

check-clock-eco-fault: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_ECO_DIR)/fault/unit_$(corner).tsv)
	$(EXPECT_FAIL) --pattern '^CHECK FAIL clock: unit at SS: (skew|insertion)' -- \
	  $(PYTHON) $(TARGETS)/clock_report.py $^

# ----------------------------------------------------------------------------
# Static IR drop, slice and top added
# ----------------------------------------------------------------------------
SIGNOFF_REPORTS ?= $(BUILD)/signoff
IR_SLICE_REPORT ?= $(SIGNOFF_REPORTS)/tsu_slice/report.json
IR_TOP_REPORT   ?= $(SIGNOFF_REPORTS)/tsu_top/report.json
IR_ECO_REPORT   ?= $(SIGNOFF_REPORTS)/tsu_top_eco/report.json
IR_LIMIT        ?= 3.0
IR_SUM           = $(PYTHON) $(TARGETS)/ir_sum.py --slice $(IR_SLICE_REPORT) --limit $(IR_LIMIT)

.PHONY: check-ir check-ir-eco check-ir-fault
check-ir:
	$(IR_SUM) --top $(IR_TOP_REPORT) --label base

check-ir-eco:
	$(IR_SUM) --top $(IR_ECO_REPORT) --label eco

# Two reports whose VSS drops add to more than the limit, and a drop item
# that the script cannot read
IR_FAULT_ITEM = {"name": "drop/$(1)", "status": "pass", "text": "$(2) % (at most 2), 1.0 mV at cell (1.0, 1.0)"}

check-ir-fault:
	@mkdir -p $(TARGETS_DIR)/fault
	printf '{"name": "slice_fault", "figures": {"ir_drop_pct": 1.6}, "checks": {"ir": {"status": "pass", "items": [%s, %s]}}}\n' \
	  '$(call IR_FAULT_ITEM,VDD,0.5)' '$(call IR_FAULT_ITEM,VSS,1.6)' > $(TARGETS_DIR)/fault/ir_slice.json
	printf '{"name": "top_fault", "figures": {"ir_drop_pct": 1.9}, "checks": {"ir": {"status": "pass", "items": [%s, %s]}}}\n' \
	  '$(call IR_FAULT_ITEM,VDD,1.2)' '$(call IR_FAULT_ITEM,VSS,1.9)' > $(TARGETS_DIR)/fault/ir_top.json
	printf '{"name": "top_unread", "figures": {"ir_drop_pct": 1.9}, "checks": {"ir": {"status": "pass", "items": [%s]}}}\n' \
	  '{"name": "drop/VSS", "text": "1.9 percent"}' > $(TARGETS_DIR)/fault/ir_unread.json
	$(EXPECT_FAIL) --pattern '^CHECK FAIL ir: base VSS slice and top together 3.500%' -- \
	  $(PYTHON) $(TARGETS)/ir_sum.py --slice $(TARGETS_DIR)/fault/ir_slice.json \
	  --top $(TARGETS_DIR)/fault/ir_top.json --limit $(IR_LIMIT)
	$(EXPECT_FAIL) --status 2 --pattern '^ir: ERROR base: .*unparsed ir item drop/VSS' -- \
	  $(PYTHON) $(TARGETS)/ir_sum.py --slice $(TARGETS_DIR)/fault/ir_slice.json \
	  --top $(TARGETS_DIR)/fault/ir_unread.json --limit $(IR_LIMIT)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DIR           := $(TARGETS_DIR)/scan
SCAN_BENCH         := $(TARGETS)/tsu_scan_tb.sv
SCAN_MACRO_MODELS  := rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_128x64.sv
SCAN_SLICE_NETLIST ?= $(call latest,slice,final.v,,,place.v,)
SCAN_TOP_NETLIST   ?= $(call latest,top,final.v,,,place.v,)
SCAN_COUNT          = $(PYTHON) $(TARGETS)/scan_report.py --count-only --netlist

# scan_run NAME, NETLISTS, OPTION
define scan_run
$$(SCAN_DIR)/$(1)/files.f: $(2) $$(SCAN_BENCH) $$(KIT_MODELS_L_SL) $$(TARGETS)/sim_files.py FORCE_XCHECK
	$$(PYTHON) $$(TARGETS)/sim_files.py --design design.json --netlist $(2) \
	  --cells $$(KIT_MODELS) $$(KIT_MODELS_L_SL) $$(SCAN_MACRO_MODELS) --no-bench --extra $$(SCAN_BENCH) \
	  --option=-nospecify $(3) --output $$@

$$(SCAN_DIR)/$(1)/plusargs.txt: $(2) FORCE_XCHECK
	@mkdir -p $$(@D)
	@count=$$$$($$(SCAN_COUNT) $(2)) && test "$$$$count" -gt 0 \
	  && { echo "+max_length=$$$$count" | cmp -s - $$@ || echo "+max_length=$$$$count" > $$@; } \
	  || { echo "scan: no scan flop counted in $(2)"; exit 1; }
endef

$(eval $(call scan_run,slice,$(SCAN_SLICE_NETLIST),))
$(eval $(call scan_run,top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),--option=+define+SCAN_TOP))
$(eval $(call scan_run,fault,$(SCAN_DIR)/fault/slice.v,))

# Two links of one slice chain swapped, which closes part of the chain on
# itself and leaves it out of the shift path
$(SCAN_DIR)/fault/slice.v: $(SCAN_SLICE_NETLIST) $(TARGETS)/scan_fault.py
	@mkdir -p $(@D)
	$(PYTHON) $(TARGETS)/scan_fault.py $< --output $@

# ECO revision: its routed top with the same slice, and a copy of its top
# with two links of a chain of the fabric port's registers swapped
SCAN_ECO_NETLIST ?= $(ECO_FINAL_NETLIST)
SCAN_ECO_FAULT   ?= fab_data_q

$(eval $(call scan_run,eco,$(SCAN_ECO_NETLIST) $(SCAN_SLICE_NETLIST),--option=+define+SCAN_TOP))
$(eval $(call scan_run,eco/fault,$(SCAN_DIR)/eco/fault/top.v $(SCAN_SLICE_NETLIST),--option=+define+SCAN_TOP))

$(SCAN_DIR)/eco/fault/top.v: $(SCAN_ECO_NETLIST) $(TARGETS)/scan_fault.py
	@mkdir -p $(@D)
	$(PYTHON) $(TARGETS)/scan_fault.py $< --first '$(SCAN_ECO_FAULT)' --output $@

.PHONY: check-scan check-scan-top check-scan-fault check-scan-eco check-scan-eco-fault
check-scan: $(SCAN_DIR)/slice/status
	$(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/slice/sim.log $< --netlist $(SCAN_SLICE_NETLIST) --chains 16 --label slice

check-scan-top: $(SCAN_DIR)/top/status
	$(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/top/sim.log $< \
	  --netlist $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --chains 80 --label top

check-scan-fault: $(SCAN_DIR)/fault/status
	$(EXPECT_FAIL) --pattern '^CHECK FAIL scan fault: the chains hold' -- \
	  $(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/fault/sim.log $< --netlist $(SCAN_DIR)/fault/slice.v \
	  --chains 16 --label fault

check-scan-eco: $(SCAN_DIR)/eco/status
	$(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/eco/sim.log $< \
	  --netlist $(SCAN_ECO_NETLIST) $(SCAN_SLICE_NETLIST) --chains 80 --label eco

check-scan-eco-fault: $(SCAN_DIR)/eco/fault/status
	$(EXPECT_FAIL) --pattern '^CHECK FAIL scan eco-fault: the chains hold' -- \
	  $(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/eco/fault/sim.log $< \
	  --netlist $(SCAN_DIR)/eco/fault/top.v $(SCAN_SLICE_NETLIST) --chains 80 --label eco-fault

# ----------------------------------------------------------------------------
# Idle power ratio
# ----------------------------------------------------------------------------
POWER_BENCH   := $(TARGETS)/tsu_power_tb.sv
POWER_LIMIT   ?= 15

# Revision of the top: base, or eco for the write-port move
POWER_REVISION ?= base
POWER_DIR      := $(TARGETS_DIR)/power/$(POWER_REVISION)
ECO_BUILD      ?= $(BUILD)/eco
POWER_TOP_base := $(BUILD)/top/final/final.v
POWER_TOP_eco  := $(ECO_BUILD)/final/final.v
POWER_TOP      ?= $(POWER_TOP_$(POWER_REVISION))
POWER_SLICE    ?= $(BUILD)/slice/final/final.v

# A routed netlist brings the extracted parasitics beside it
POWER_SPEF        = $(if $(filter %/final.v,$(1)),$(wildcard $(dir $(1))final.spef))
POWER_TOP_SPEF   ?= $(call POWER_SPEF,$(POWER_TOP))
POWER_SLICE_SPEF ?= $(call POWER_SPEF,$(POWER_SLICE))
POWER_SESSION     = SCOPE=tsu_power_tb/u_bench/dut SLICE_NETLIST=$(POWER_SLICE) TOP_NETLIST=$(POWER_TOP) \
                    SLICE_SPEF=$(POWER_SLICE_SPEF) TOP_SPEF=$(POWER_TOP_SPEF) \
                    $(STA_TOOL) -no_init -exit $(TARGETS)/idle_power.tcl

$(POWER_DIR)/run/files.f: design.json $(POWER_BENCH) $(TARGETS)/sim_files.py $(KIT_MODELS_L_SL) $(POWER_TOP) $(POWER_SLICE)
	$(PYTHON) $(TARGETS)/sim_files.py --design design.json --netlist $(POWER_TOP) $(POWER_SLICE) \
	  --cells $(KIT_MODELS) $(KIT_MODELS_L_SL) --extra $(POWER_BENCH) --option=-nospecify --output $@

$(POWER_DIR)/run/plusargs.txt:
	@mkdir -p $(@D)
	echo '+test=workload +dump=activity.vcd' > $@

# One dump a window, cut at the times that the bench prints
$(POWER_DIR)/busy.vcd $(POWER_DIR)/idle.vcd &: $(POWER_DIR)/run/status $(TARGETS)/vcd_window.py
	@test "$$(cat $<)" = 0 || { echo "idle_power: the workload run stopped with status $$(cat $<)"; \
	  tail -5 $(POWER_DIR)/run/sim.log; exit 1; }
	$(PYTHON) $(TARGETS)/vcd_window.py $(POWER_DIR)/run/activity.vcd --log $(POWER_DIR)/run/sim.log \
	  --window busy_start_ns busy_end_ns $(POWER_DIR)/busy.vcd --window idle_start_ns idle_end_ns $(POWER_DIR)/idle.vcd

$(POWER_DIR)/%_power.txt: $(POWER_DIR)/%.vcd $(TARGETS)/idle_power.tcl $(TARGETS)/kit_views.tcl
	OUTPUT=$@ VCD=$< $(POWER_SESSION) > $(POWER_DIR)/$*_sta.log 2>&1 || { rm -f $@; tail -20 $(POWER_DIR)/$*_sta.log; exit 1; }

.PHONY: check-idle-power check-idle-power-fault
check-idle-power: $(POWER_DIR)/busy_power.txt $(POWER_DIR)/idle_power.txt
	$(PYTHON) $(TARGETS)/idle_report.py --busy $(POWER_DIR)/busy_power.txt --idle $(POWER_DIR)/idle_power.txt \
	  --limit $(POWER_LIMIT)

# The sustained window's dump read for the idle window as well, as if the
# unit never went quiet
check-idle-power-fault: | $(POWER_DIR)/busy_power.txt
	$(EXPECT_FAIL) --pattern '^CHECK FAIL idle_power: idle at 100.00%' -- \
	  $(PYTHON) $(TARGETS)/idle_report.py --busy $(POWER_DIR)/busy_power.txt --idle $(POWER_DIR)/busy_power.txt \
	  --limit $(POWER_LIMIT)

# The same check and fault on the ECO revision's final layout, each in a
# make of its own whose variables follow the revision
.PHONY: check-idle-power-eco check-idle-power-eco-fault
check-idle-power-eco:
	$(MAKE) --no-print-directory POWER_REVISION=eco check-idle-power

check-idle-power-eco-fault:
	$(MAKE) --no-print-directory POWER_REVISION=eco check-idle-power-fault

# ----------------------------------------------------------------------------
# Results: IR and idle power figures of each revision, drop maps
# ----------------------------------------------------------------------------
RESULTS_DIR       ?= $(TARGETS_DIR)/results
RESULTS_REVISIONS ?= base eco
IMAGE_DIR         ?= doc/images
IR_MAP_LEFS       ?= $(KIT_LEF_DIR)/fakeregfile_64x64.lef $(KIT_LEF_DIR)/fakeram7_128x64.lef $(UTIL_SLICE_LEF)
IR_REPORT_base    := $(IR_TOP_REPORT)
IR_REPORT_eco     := $(IR_ECO_REPORT)
LEVEL_base        := tsu_top
LEVEL_eco         := tsu_top_eco

# Runs named in the pictures' titles
RUN_tsu_slice     ?= slice-r22
RUN_tsu_top       ?= top-r36
RUN_tsu_top_eco   ?= eco-r11

# A check that fails still leaves its figures; one that cannot run stops here
record = { $(1) > $(2).part; status=$$?; cat $(2).part; \
           if [ $$status -ge 2 ]; then rm -f $(2).part; exit $$status; fi; mv $(2).part $(2); }

.PHONY: results FORCE_RESULTS
FORCE_RESULTS:

results: $(IMAGE_DIR)/ir_tsu_slice.png \
         $(foreach revision,$(RESULTS_REVISIONS),$(IMAGE_DIR)/ir_$(LEVEL_$(revision)).png \
           $(RESULTS_DIR)/ir_$(revision).txt $(RESULTS_DIR)/idle_$(revision).txt)
	@echo "results: $(RESULTS_REVISIONS)"
	@grep -h '^FIGURE\|^CHECK' $(foreach revision,$(RESULTS_REVISIONS),$(RESULTS_DIR)/ir_$(revision).txt \
	  $(RESULTS_DIR)/idle_$(revision).txt)

$(IMAGE_DIR)/ir_%.png: FORCE_RESULTS
	$(PYTHON) $(TARGETS)/ir_map.py --ir-dir $(SIGNOFF_REPORTS)/$*/ir --def $(SIGNOFF_REPORTS)/$*/layout/final.def \
	  --lef $(IR_MAP_LEFS) --title "$*, run $(RUN_$*)" --output $@

$(RESULTS_DIR)/ir_%.txt: FORCE_RESULTS
	@mkdir -p $(@D)
	@$(call record,$(IR_SUM) --top $(IR_REPORT_$*) --label $*,$@)

# The power reports come from a make of their own, whose variables follow
# the revision
$(RESULTS_DIR)/idle_%.txt: FORCE_RESULTS
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory POWER_REVISION=$* $(TARGETS_DIR)/power/$*/busy_power.txt $(TARGETS_DIR)/power/$*/idle_power.txt
	@$(call record,$(PYTHON) $(TARGETS)/idle_report.py --busy $(TARGETS_DIR)/power/$*/busy_power.txt \
	  --idle $(TARGETS_DIR)/power/$*/idle_power.txt --limit $(POWER_LIMIT),$@)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
check-targets: check-slvt check-util check-xcheck check-clock check-ir check-scan check-scan-top \
               check-idle-power
check-targets-faults: check-slvt-fault check-util-fault check-xcheck-fault check-clock-fault check-ir-fault \
                      check-scan-fault check-idle-power-fault
check-targets-eco: check-slvt-eco check-xcheck-eco check-clock-eco check-scan-eco check-idle-power-eco check-ir-eco
check-targets-eco-faults: check-slvt-eco-fault check-xcheck-eco-fault check-clock-eco-fault check-scan-eco-fault \
                          check-idle-power-eco-fault
