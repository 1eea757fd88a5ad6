# ============================================================================
# flat_timing.mk : unit timing across the hierarchy, both corners and modes
# ============================================================================
PYTHON        ?= python3
BUILD         ?= build

# Revision of the top: base, or eco for the write-port move
FLAT_REVISION ?= base
ifeq ($(filter base eco,$(FLAT_REVISION)),)
$(error flat timing: unknown revision $(FLAT_REVISION), expected base or eco)
endif
FLAT_DIR_base := $(BUILD)/flat_timing
FLAT_DIR_eco  := $(BUILD)/flat_timing/eco
FLAT_DIR      ?= $(FLAT_DIR_$(FLAT_REVISION))
FLAT_SCRIPTS  := scripts/flat_timing
FLAT_STA      ?= sta
FLAT_OPENROAD ?= openroad
FLAT_THREADS  ?= $(or $(THREADS),4)
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift
FLAT_SDC_base := flow/constraints/tsu_top.sdc
FLAT_SDC_eco  := eco/tsu_top_eco.sdc
FLAT_SDC      := $(FLAT_SDC_$(FLAT_REVISION))
FLAT_TIME      = /usr/bin/time -f "elapsed_s %e max_rss_kb %M exit %x"
# A session of the revision that runs past its time is stopped and fails
FLAT_TIMEOUT_eco := 3600
FLAT_TIMEOUT     ?= $(FLAT_TIMEOUT_$(FLAT_REVISION))
FLAT_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
FLAT_LEFS     := $(FLAT_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLAT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLAT_LEF_DIR)/fakeregfile_64x64.lef $(FLAT_LEF_DIR)/fakeram7_128x64.lef \
                 $(BUILD)/slice/abstract/tsu_slice.lef

.PHONY: flat-timing flat-timing-fault flat-timing-eco flat-timing-eco-fault

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The slice is read only as routed. The top is read from its final netlist
# and SPEF once they exist, else from its latest stage DEF: a routed DEF is
# extracted, a placed one gets wire estimates. The ECO revision is read only
# from the final netlist and SPEF of its own stage.
FLAT_SLICE_NETLIST ?= $(BUILD)/slice/final/final.v
FLAT_SLICE_SPEF    ?= $(BUILD)/slice/final/final.spef

FLAT_FINAL_base   := $(BUILD)/top/final
FLAT_FINAL_eco    := $(BUILD)/eco/final
FLAT_FINAL        := $(FLAT_FINAL_$(FLAT_REVISION))
FLAT_EARLIER_base := route cts place
FLAT_EARLIER_eco  :=
FLAT_MISSING_base := no final, routed, clock-tree or placed database of the top under $(BUILD)/top
FLAT_MISSING_eco  := no final netlist and SPEF of the ECO revision under $(FLAT_FINAL_eco)

FLAT_TOP_STAGE := $(firstword $(if $(wildcard $(FLAT_FINAL)/final.v),$(if $(wildcard $(FLAT_FINAL)/final.spef),final)) \
                              $(foreach stage,$(FLAT_EARLIER_$(FLAT_REVISION)),$(if $(wildcard $(BUILD)/top/$(stage)/$(stage).def),$(stage))) \
                              none)
ifneq ($(filter flat-timing flat-timing-fault,$(MAKECMDGOALS)),)
ifeq ($(FLAT_TOP_STAGE),none)
$(error flat timing: $(FLAT_MISSING_$(FLAT_REVISION)))
endif
ifeq ($(wildcard $(FLAT_SLICE_NETLIST)),)
$(error flat timing: the slice netlist $(FLAT_SLICE_NETLIST) is missing)
endif
endif
FLAT_TOP_TREE  := $(if $(filter final route cts,$(FLAT_TOP_STAGE)),1,0)
FLAT_TOP_ROUTED := $(if $(filter route,$(FLAT_TOP_STAGE)),1,0)

FLAT_TOP_DATABASE := $(if $(filter final,$(FLAT_TOP_STAGE)),$(FLAT_FINAL)/final.spef,$(BUILD)/top/$(FLAT_TOP_STAGE)/$(FLAT_TOP_STAGE).def)

ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST ?= $(FLAT_FINAL)/final.v
FLAT_TOP_SPEF    ?= $(FLAT_FINAL)/final.spef
FLAT_TOP_SOURCE  := extracted by the $(if $(filter eco,$(FLAT_REVISION)),ECO stage,flow)
else
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/top/top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    ?= $(FLAT_DIR)/top/top_$(FLAT_TOP_STAGE).spef
FLAT_TOP_SOURCE  := $(if $(filter 1,$(FLAT_TOP_ROUTED)),extracted from the routed DEF,estimated from the placed DEF)
endif

# top_stage_views STAGE
define top_stage_views
$$(FLAT_DIR)/top/top_$(1).v $$(FLAT_DIR)/top/top_$(1).spef &: $$(BUILD)/top/$(1)/$(1).def $$(FLAT_SCRIPTS)/top_parasitics.tcl
	@mkdir -p $$(@D)
	DEF=$$< LEFS="$$(FLAT_LEFS)" ROUTED=$(if $(filter route,$(1)),1,0) \
	  OUT_NETLIST=$$(FLAT_DIR)/top/top_$(1).v OUT_SPEF=$$(FLAT_DIR)/top/top_$(1).spef \
	  $$(FLAT_TIME) -o $$(FLAT_DIR)/top/top_$(1).time $$(FLAT_OPENROAD) -no_init -threads $$(FLAT_THREADS) -exit \
	  $$(FLAT_SCRIPTS)/top_parasitics.tcl > $$(FLAT_DIR)/top/top_$(1).log 2>&1 \
	  || { tail -20 $$(FLAT_DIR)/top/top_$(1).log; exit 1; }
endef

$(foreach stage,place cts route,$(eval $(call top_stage_views,$(stage))))

# One parasitics file for the unit, each boundary net joined across its
# slice pin
$(FLAT_DIR)/unit.spef: $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF) $(FLAT_SCRIPTS)/join_spef.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLAT_SCRIPTS)/join_spef.py --top $(FLAT_TOP_SPEF) --slice $(FLAT_SLICE_SPEF) \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 --output $@ > $(FLAT_DIR)/unit_spef.log \
	  || { cat $(FLAT_DIR)/unit_spef.log; rm -f $@; exit 1; }
	@cat $(FLAT_DIR)/unit_spef.log

# ----------------------------------------------------------------------------
# Sessions, one a corner and mode
# ----------------------------------------------------------------------------
# flat_session NAME, CORNER, MODE, SLICE NETLIST, UNIT SPEF, OUTPUT DIR[, SDC]
# FLAT_PARASITICS = path reads the slice SPEF onto each copy by path and the
# top SPEF beside it, unjoined, for comparison: the boundary nets then lack
# the wire on the far side of each slice pin.
FLAT_PARASITICS ?= joined
flat_spef_inputs = $(if $(filter path,$(FLAT_PARASITICS)),$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF),$(1))
flat_spef_env    = $(if $(filter path,$(FLAT_PARASITICS)),SLICE_SPEF=$(FLAT_SLICE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF),UNIT_SPEF=$(1))

define flat_session
$(6)/$(1).txt: $(4) $$(FLAT_TOP_NETLIST) $$(call flat_spef_inputs,$(5)) $$(FLAT_SDC) $(7) $$(FLAT_SCRIPTS)/flat_timing.tcl \
               scripts/targets/kit_views.tcl scripts/targets/clock_sinks.tcl
	@mkdir -p $(6)
	@rm -f $$@
	@echo "== flat timing $(1): top $$(FLAT_TOP_STAGE), slice $(4), parasitics $$(FLAT_PARASITICS)"
	CORNER=$(2) MODE=$(3) OUTPUT=$$@ SLICE_NETLIST=$(4) TOP_NETLIST=$$(FLAT_TOP_NETLIST) $$(call flat_spef_env,$(5)) \
	  SDC=$(if $(7),$(7),$$(FLAT_SDC)) TOP_TREE=$$(FLAT_TOP_TREE) TOP_STAGE=$$(FLAT_TOP_STAGE) TOP_DATABASE=$$(FLAT_TOP_DATABASE) \
	  TOP_SPEF_SOURCE="$$(FLAT_TOP_SOURCE)" \
	  $$(FLAT_TIME) -o $(6)/$(1).time $$(if $$(FLAT_TIMEOUT),timeout $$(FLAT_TIMEOUT)) \
	  $$(FLAT_STA) -no_init -threads $$(FLAT_THREADS) -exit \
	  $$(FLAT_SCRIPTS)/flat_timing.tcl > $(6)/$(1).log 2>&1 \
	  || { grep -v "^Warning 1212\|^Warning 198\|^Warning 1551" $(6)/$(1).log | tail -20; rm -f $$@; exit 1; }
endef

flat_part = $(word $(2),$(subst _, ,$(1)))
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(session),$(call flat_part,$(session),1),$(call flat_part,$(session),2),$(FLAT_SLICE_NETLIST),$(FLAT_DIR)/unit.spef,$(FLAT_DIR))))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).txt)
	$(PYTHON) $(FLAT_SCRIPTS)/flat_report.py --summary $(FLAT_DIR)/summary.txt $^

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Slice copy 2 with ten times the resistance and capacitance of the others:
# the worst setup path must move into that copy, which shows that every copy
# is timed with its own parasitics. A slice SPEF cut off halfway must stop
# the run before any timing, and for the ECO revision so must its own top
# SPEF cut off halfway.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault

$(FLAT_FAULT_DIR)/unit.spef: $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF) $(FLAT_SCRIPTS)/join_spef.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLAT_SCRIPTS)/join_spef.py --top $(FLAT_TOP_SPEF) --slice $(FLAT_SLICE_SPEF) \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 --scale u_slice2=10 --output $@ \
	  > $(FLAT_FAULT_DIR)/unit_spef.log || { cat $(FLAT_FAULT_DIR)/unit_spef.log; rm -f $@; exit 1; }

# The same session reads the constraints without the descriptor port's
# input delays: the registers behind those inputs must count as
# unconstrained endpoints, while the reset synchronizers' first stages,
# bounded by set_max_delay, and the slices' scan_out ports, cut by a false
# path in func, must not. (An output port without its delay is no endpoint
# to the timer, and a delay against a reference pin cannot be unset.)
$(FLAT_FAULT_DIR)/fault.sdc: $(FLAT_SDC_base)
	@mkdir -p $(@D)
	sed '/^set_input_delay .*\$$desc_in$$/d' $(FLAT_SDC_base) > $@
	@test $$(( $$(wc -l < $(FLAT_SDC_base)) - $$(wc -l < $@) )) -eq 2 \
	  || { echo "flat timing fault: the descriptor input delays were not found in $(FLAT_SDC_base)"; exit 1; }

# The revision's constraints source the base's by their relative place, so
# the copy of them reads the base's copy without those delays
$(FLAT_FAULT_DIR)/flow/constraints/tsu_top.sdc: $(FLAT_FAULT_DIR)/fault.sdc
	@mkdir -p $(@D)
	cp $< $@

$(FLAT_FAULT_DIR)/eco/tsu_top_eco.sdc: $(FLAT_SDC_eco) $(FLAT_FAULT_DIR)/flow/constraints/tsu_top.sdc
	@mkdir -p $(@D)
	cp $< $@

FLAT_FAULT_SDC_base := $(FLAT_FAULT_DIR)/fault.sdc
FLAT_FAULT_SDC_eco  := $(FLAT_FAULT_DIR)/eco/tsu_top_eco.sdc
$(eval $(call flat_session,SS_func,SS,func,$(FLAT_SLICE_NETLIST),$(FLAT_FAULT_DIR)/unit.spef,$(FLAT_FAULT_DIR),$(FLAT_FAULT_SDC_$(FLAT_REVISION))))

flat-timing-fault: $(FLAT_FAULT_DIR)/SS_func.txt
	$(PYTHON) scripts/targets/expect_failure.py --pattern '^CHECK FAIL flat_timing: SS_func setup .* worst at u_slice2/' -- \
	  $(PYTHON) $(FLAT_SCRIPTS)/flat_report.py --summary $(FLAT_FAULT_DIR)/summary.txt $<
	$(PYTHON) scripts/targets/expect_failure.py --pattern '^CHECK FAIL flat_timing: SS_func [0-9]+ unconstrained endpoints' -- \
	  $(PYTHON) $(FLAT_SCRIPTS)/flat_report.py --summary $(FLAT_FAULT_DIR)/summary.txt $<
	head -c $$(( $$(stat -c %s $(FLAT_SLICE_SPEF)) / 2 )) $(FLAT_SLICE_SPEF) > $(FLAT_FAULT_DIR)/slice_cut.spef
	$(PYTHON) scripts/targets/expect_failure.py --status 2 --pattern '^join_spef: ERROR .*slice_cut\.spef' -- \
	  $(PYTHON) $(FLAT_SCRIPTS)/join_spef.py --top $(FLAT_TOP_SPEF) --slice $(FLAT_FAULT_DIR)/slice_cut.spef \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 --output $(FLAT_FAULT_DIR)/unit_cut.spef
ifeq ($(FLAT_REVISION),eco)
	head -c $$(( $$(stat -c %s $(FLAT_TOP_SPEF)) / 2 )) $(FLAT_TOP_SPEF) > $(FLAT_FAULT_DIR)/top_cut.spef
	$(PYTHON) scripts/targets/expect_failure.py --status 2 --pattern '^join_spef: ERROR .*top_cut\.spef' -- \
	  $(PYTHON) $(FLAT_SCRIPTS)/join_spef.py --top $(FLAT_FAULT_DIR)/top_cut.spef --slice $(FLAT_SLICE_SPEF) \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 --output $(FLAT_FAULT_DIR)/unit_top_cut.spef
endif

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The same sessions and faults on the revision's final layout and its own
# constraints, each in a make of its own whose variables follow the revision
flat-timing-eco:
	$(MAKE) --no-print-directory FLAT_REVISION=eco flat-timing

flat-timing-eco-fault:
	$(MAKE) --no-print-directory FLAT_REVISION=eco flat-timing-fault
