# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================
BUILD   ?= build
THREADS ?= 4

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include signoff/signoff.mk

.PHONY: all
all: bench
