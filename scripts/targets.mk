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

.PHONY: check-targets check-targets-faults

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

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
UTIL_SLICE     ?= $(call latest,slice,,,,place.def,$(BUILD)/slice/place/place.def)
UTIL_TOP       ?= $(call latest,top,,,,place.def,$(BUILD)/top/place/place.def)
UTIL_SLICE_LEF ?= $(firstword $(wildcard $(BUILD)/slice/abstract/tsu_slice.lef) \
                              $(BUILD)/top/standin/tsu_slice_standin.lef)
UTIL_TARGET    ?= 56
UTIL_TOLERANCE ?= 3

.PHONY: check-util check-util-fault
check-util:
	$(PYTHON) $(TARGETS)/utilization.py --slice $(UTIL_SLICE) --top $(UTIL_TOP) \
	  --lef $(KIT_LEFS) $(UTIL_SLICE_LEF) --target $(UTIL_TARGET) --tolerance $(UTIL_TOLERANCE)

# Cell LEFs whose every cell is three times as wide, so the same placement
# fills far more of the core
UTIL_FAULT_LEFS := $(foreach vt,R L SL,$(TARGETS_DIR)/fault/cells_$(vt).lef)

$(TARGETS_DIR)/fault/cells_%.lef: $(KIT_LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef
	@mkdir -p $(@D)
	awk '/^MACRO /{ inside = 1 } /^SITE /{ inside = 0 } inside && $$1 == "SIZE" { $$2 = 3 * $$2 } { print }' $< > $@

check-util-fault: $(UTIL_FAULT_LEFS)
	$(EXPECT_FAIL) --pattern '^CHECK FAIL utilization: slice at .* above' -- \
	  $(PYTHON) $(TARGETS)/utilization.py --slice $(UTIL_SLICE) \
	  --lef $(filter-out %_1x_220121a.lef,$(KIT_LEFS)) $(UTIL_FAULT_LEFS) \
	  --target $(UTIL_TARGET) --tolerance $(UTIL_TOLERANCE)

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

# ----------------------------------------------------------------------------
# Clock skew and insertion delay, flat over the unit
# ----------------------------------------------------------------------------
CLOCK_DIR     := $(TARGETS_DIR)/clock
STA_TOOL      ?= sta
OPENROAD      ?= openroad
CLOCK_RUN      = $(STA_TOOL) -no_init -exit

# Latest stage with a DEF, and whether its clock tree is built
stage_of  = $(firstword $(foreach stage,final route cts place,$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(stage).def),$(stage))))
has_tree  = $(if $(filter final route cts,$(1)),1,0)

CLOCK_SLICE_STAGE := $(call stage_of,slice)
CLOCK_TOP_STAGE   := $(call stage_of,top)

# A routed level brings its own netlist and extracted SPEF. Earlier stages
# get both from their DEF, with wires estimated from the placement.
extracted = $(and $(filter final,$(2)),$(wildcard $(BUILD)/$(1)/final/final.v),$(wildcard $(BUILD)/$(1)/final/final.spef))
CLOCK_SLICE_NETLIST = $(if $(call extracted,slice,$(CLOCK_SLICE_STAGE)),$(BUILD)/slice/final/final.v,$(CLOCK_DIR)/slice_$(CLOCK_SLICE_STAGE).v)
CLOCK_SLICE_SPEF    = $(if $(call extracted,slice,$(CLOCK_SLICE_STAGE)),$(BUILD)/slice/final/final.spef,$(CLOCK_DIR)/slice_$(CLOCK_SLICE_STAGE).spef)
CLOCK_TOP_NETLIST   = $(if $(call extracted,top,$(CLOCK_TOP_STAGE)),$(BUILD)/top/final/final.v,$(CLOCK_DIR)/top_$(CLOCK_TOP_STAGE).v)
CLOCK_TOP_SPEF      = $(if $(call extracted,top,$(CLOCK_TOP_STAGE)),$(BUILD)/top/final/final.spef,$(CLOCK_DIR)/top_$(CLOCK_TOP_STAGE).spef)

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

$(CLOCK_DIR)/latency_slice.txt: $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF) $(TARGETS)/clock_tree.tcl $(TARGETS)/kit_views.tcl
	@mkdir -p $(@D)
	LEVEL=slice OUTPUT=$@ SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) SLICE_SPEF=$(CLOCK_SLICE_SPEF) \
	  SLICE_TREE=$(call has_tree,$(CLOCK_SLICE_STAGE)) \
	  $(CLOCK_RUN) $(TARGETS)/clock_tree.tcl > $(CLOCK_DIR)/slice.log 2>&1 || { rm -f $@; tail -20 $(CLOCK_DIR)/slice.log; exit 1; }

$(CLOCK_DIR)/latency_unit.txt: $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF) $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) \
                               $(TARGETS)/clock_tree.tcl $(TARGETS)/kit_views.tcl
	@mkdir -p $(@D)
	LEVEL=unit OUTPUT=$@ SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) SLICE_SPEF=$(CLOCK_SLICE_SPEF) \
	  TOP_NETLIST=$(CLOCK_TOP_NETLIST) TOP_SPEF=$(CLOCK_TOP_SPEF) \
	  SLICE_TREE=$(call has_tree,$(CLOCK_SLICE_STAGE)) TOP_TREE=$(call has_tree,$(CLOCK_TOP_STAGE)) \
	  $(CLOCK_RUN) $(TARGETS)/clock_tree.tcl > $(CLOCK_DIR)/unit.log 2>&1 || { rm -f $@; tail -20 $(CLOCK_DIR)/unit.log; exit 1; }

.PHONY: check-clock check-clock-fault
check-clock: $(CLOCK_DIR)/latency_slice.txt $(CLOCK_DIR)/latency_unit.txt
	@echo "stages read: slice $(CLOCK_SLICE_STAGE), top $(CLOCK_TOP_STAGE)"
	$(PYTHON) $(TARGETS)/clock_report.py $^

# Half of the slice's first level of clock buffers turned into hold delay
# cells, which delays the registers behind them against the rest
$(CLOCK_DIR)/fault/latency_slice.txt: $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF) $(TARGETS)/clock_tree.tcl FORCE_XCHECK
	@mkdir -p $(@D)
	sed -E 's/^( *)BUFx[0-9]+[a-z]*_ASAP7_75t_(R|L|SL) (clkbuf_1_1_)/\1HB4xp67_ASAP7_75t_R \3/' $(CLOCK_SLICE_NETLIST) > $(@D)/slice.v
	@test $$(grep -c '^ *HB4xp67_ASAP7_75t_R clkbuf_1_1_' $(@D)/slice.v) -gt 0 || { echo "check-clock-fault: no buffer changed"; exit 1; }
	LEVEL=slice OUTPUT=$@ SLICE_NETLIST=$(@D)/slice.v SLICE_SPEF=$(CLOCK_SLICE_SPEF) SLICE_TREE=1 \
	  $(CLOCK_RUN) $(TARGETS)/clock_tree.tcl > $(@D)/slice.log 2>&1 || { rm -f $@; tail -20 $(@D)/slice.log; exit 1; }

check-clock-fault: $(CLOCK_DIR)/fault/latency_slice.txt
	$(EXPECT_FAIL) --pattern '^CHECK FAIL clock: slice: (skew|insertion)' -- \
	  $(PYTHON) $(TARGETS)/clock_report.py $<

# ----------------------------------------------------------------------------
# Static IR drop, slice and top added
# ----------------------------------------------------------------------------
IR_SLICE_REPORT ?= $(BUILD)/signoff/tsu_slice/report.json
IR_TOP_REPORT   ?= $(BUILD)/signoff/tsu_top/report.json
IR_LIMIT        ?= 3.0

.PHONY: check-ir check-ir-fault
check-ir:
	$(PYTHON) $(TARGETS)/ir_sum.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_LIMIT)

# Two reports whose drops add to more than the limit
check-ir-fault:
	@mkdir -p $(TARGETS_DIR)/fault
	printf '{"name": "slice_fault", "checks": {"ir": {"status": "pass"}}, "figures": {"ir_drop_pct": 1.6}}\n' \
	  > $(TARGETS_DIR)/fault/ir_slice.json
	printf '{"name": "top_fault", "checks": {"ir": {"status": "pass"}}, "figures": {"ir_drop_pct": 1.9}}\n' \
	  > $(TARGETS_DIR)/fault/ir_top.json
	$(EXPECT_FAIL) --pattern '^CHECK FAIL ir: slice and top together 3.500%' -- \
	  $(PYTHON) $(TARGETS)/ir_sum.py --slice $(TARGETS_DIR)/fault/ir_slice.json \
	  --top $(TARGETS_DIR)/fault/ir_top.json --limit $(IR_LIMIT)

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

.PHONY: check-scan check-scan-top check-scan-fault
check-scan: $(SCAN_DIR)/slice/status
	$(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/slice/sim.log $< --netlist $(SCAN_SLICE_NETLIST) --chains 16 --label slice

check-scan-top: $(SCAN_DIR)/top/status
	$(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/top/sim.log $< \
	  --netlist $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --chains 80 --label top

check-scan-fault: $(SCAN_DIR)/fault/status
	$(EXPECT_FAIL) --pattern '^CHECK FAIL scan fault: the chains hold' -- \
	  $(PYTHON) $(TARGETS)/scan_report.py $(SCAN_DIR)/fault/sim.log $< --netlist $(SCAN_DIR)/fault/slice.v \
	  --chains 16 --label fault

# ----------------------------------------------------------------------------
# Idle power ratio
# ----------------------------------------------------------------------------
POWER_DIR     := $(TARGETS_DIR)/power
POWER_BENCH   := $(TARGETS)/tsu_power_tb.sv
POWER_TOP     ?= $(XCHECK_NET_TOP)
POWER_SLICE   ?= $(XCHECK_NET_SLICE)
POWER_LIMIT   ?= 15
POWER_SPEF     = $(if $(filter %/final.v,$(1)),$(wildcard $(dir $(1))final.spef))
POWER_SESSION  = SCOPE=tsu_power_tb/u_bench/dut SLICE_NETLIST=$(POWER_SLICE) TOP_NETLIST=$(POWER_TOP) \
                 SLICE_SPEF=$(call POWER_SPEF,$(POWER_SLICE)) TOP_SPEF=$(call POWER_SPEF,$(POWER_TOP)) \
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

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
check-targets: check-slvt check-util check-xcheck check-clock check-ir check-scan check-scan-top \
               check-idle-power
check-targets-faults: check-slvt-fault check-util-fault check-xcheck-fault check-clock-fault check-ir-fault \
                      check-scan-fault check-idle-power-fault
