# ============================================================================
# model.mk : reference model tests and schedule sweep
# ============================================================================
MODEL_PYTHON ?= python3

.PHONY: model-check model-sweep
model-check:
	$(MODEL_PYTHON) model/test_model.py

# Every order of three modes against pauses from every cycle, about 4 minutes
model-sweep:
	@mkdir -p $(BUILD)/model
	$(MODEL_PYTHON) model/tsu_model.py check --full > $(BUILD)/model/sweep.log \
	  || { grep -v " 0 failures" $(BUILD)/model/sweep.log | head -20; exit 1; }
	@tail -1 $(BUILD)/model/sweep.log
