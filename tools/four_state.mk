# ============================================================================
# four_state.mk : four-state reset and scan shift runs
# ============================================================================
SIM4_TOOL      ?= poppy
XCHECK_TIMEOUT ?= 1200
XCHECK_THREADS ?= 2
POWER_TIMEOUT  ?= 5400

# Each run folder holds its file list (files.f) and plusargs (plusargs.txt).
# The run always records the exit status, and the report judges it, so a
# crash or a time-out is never read as a pass.
$(BUILD)/targets/xcheck/%/status: $(BUILD)/targets/xcheck/%/files.f $(BUILD)/targets/xcheck/%/plusargs.txt
	@rm -f $@
	cd $(@D) && { timeout $(XCHECK_TIMEOUT) $(SIM4_TOOL) sim -f files.f --top tsu_xcheck_tb \
	  --threads $(XCHECK_THREADS) --seed $(XCHECK_SEED) $$(cat plusargs.txt) > sim.log 2>&1; \
	  echo $$? > status; }

# Scan shift runs, same layout of the run folder
$(BUILD)/targets/scan/%/status: $(BUILD)/targets/scan/%/files.f $(BUILD)/targets/scan/%/plusargs.txt
	@rm -f $@
	cd $(@D) && { timeout $(XCHECK_TIMEOUT) $(SIM4_TOOL) sim -f files.f --top tsu_scan_tb \
	  --threads $(XCHECK_THREADS) --seed 1 $$(cat plusargs.txt) > sim.log 2>&1; \
	  echo $$? > status; }

# Workload run with the DUT's activity dumped in the run folder
$(BUILD)/targets/power/%/status: $(BUILD)/targets/power/%/files.f $(BUILD)/targets/power/%/plusargs.txt
	@rm -f $@
	cd $(@D) && { timeout $(POWER_TIMEOUT) $(SIM4_TOOL) sim -f files.f --top tsu_power_tb \
	  --threads $(XCHECK_THREADS) --seed 1 $$(cat plusargs.txt) > sim.log 2>&1; \
	  echo $$? > status; }
