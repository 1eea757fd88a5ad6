# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================
BUILD   ?= build
THREADS ?= 8

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include signoff/signoff.mk
-include scripts/targets.mk
-include tools/four_state.mk
-include tools/equivalence.mk
-include scripts/flat_timing.mk
-include eco/eco.mk
-include flow/handoff.mk

.PHONY: all
all: bench

# ----------------------------------------------------------------------------
# Slice implementation
# ----------------------------------------------------------------------------
# Stages, each restarting where its inputs' content changed:
#   synth-slice floorplan-slice place-slice cts-slice route-slice final-slice
#   gds-slice abstract-slice handoff-slice image-slice
.PHONY: slice
slice: handoff-slice image-slice
