# ============================================================================
# bench.mk : testbench build and runs
# ============================================================================
BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    := tsu_tb
BENCH_PERIOD ?= 0.6667
BENCH_TESTS  ?= workload idle reset_core reset_apb reset_both backpressure \
                grants ecc apb queue mixed refusal reset_snapshot refusal_window \
                refusal_sparse

# Runs too long for sign-off's bench entries, run in their own step
BENCH_LONG_TESTS := refusal_window refusal_sparse

RTL_FILES   ?= rtl/lib/tsu_pkg.sv \
               $(filter-out rtl/lib/tsu_pkg.sv,$(sort $(wildcard rtl/lib/*_pkg.sv))) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
               $(sort $(wildcard rtl/slice/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv))
MODEL_FILES ?= $(sort $(wildcard rtl/models/*.sv))
BENCH_FILES := tb/tsu_tb_pkg.sv tb/tsu_smem_model.sv tb/tsu_fabric_model.sv tb/tsu_tb.sv
BENCH_ALL   := $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

BENCH_TIMEOUT ?= 600

VERILATOR       ?= verilator
VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY -j 4

# ----------------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------------
$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_ALL) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  -o $(BENCH_TOP) $(BENCH_ALL) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build bench-run bench-4state
bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

bench: bench-build
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    printf '%-14s pass  %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.2f s  %s\n' $$test $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$test.log)"; \
	    status=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log 2>/dev/null; \
	exit $$status

TEST ?= workload
bench-run: bench-build
	$(BENCH_DIR)/obj/$(BENCH_TOP) +test=$(TEST) +period_ns=$(BENCH_PERIOD) $(PLUSARGS) \
	  2>&1 | tee $(BENCH_DIR)/$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
$(BENCH_DIR)/files.f: tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(abspath $(BENCH_ALL)) > $@

bench-4state: $(BENCH_DIR)/files.f
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  timeout $(BENCH_TIMEOUT) $(SIM4_RUN) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
	    +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/4state_$$test.log 2>&1; \
	  last=$$(tail -1 $(BENCH_DIR)/4state_$$test.log); \
	  if grep -qx 'BENCH PASS' $(BENCH_DIR)/4state_$$test.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/4state_$$test.log; then \
	    printf '%-14s pass\n' $$test; \
	  else \
	    printf '%-14s FAIL  %s\n' $$test "$$last"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
