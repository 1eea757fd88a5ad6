# ============================================================================
# tools.mk : commands of the installed synthesis, layout, simulation tools
# ============================================================================
SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM4_TOOL  ?= poppy
EQUIV_TOOL ?= eqcheck
