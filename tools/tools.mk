# ============================================================================
# tools.mk : commands of the installed synthesis, layout, simulation tools
# ============================================================================
SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM4_TOOL  ?= poppy
EQUIV_TOOL ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis: top module, output folder, file list, SDC, black boxes
# ----------------------------------------------------------------------------
SYNTH_RUN     = $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout: runs one OpenROAD Tcl script and exits
# ----------------------------------------------------------------------------
PNR_RUN     = LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl $(PNR_TOOL) -exit
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Four-state simulation: file list, top and plusargs follow
# ----------------------------------------------------------------------------
SIM4_RUN = $(SIM4_TOOL) sim
