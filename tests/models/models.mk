# Bench of the bank macro's simulation model, four-state, so that its unknown-input rules are seen
MODEL_CHECK_DIR ?= build/models
MODEL_CHECK_FILES := tests/models/fakeram7_256x256.sv tests/models/fakeram7_256x256_tb.sv

macro-model-check: $(MODEL_CHECK_FILES)
	@mkdir -p $(MODEL_CHECK_DIR)
	printf '%s\n' $(addprefix $(CURDIR)/,$(MODEL_CHECK_FILES)) > $(MODEL_CHECK_DIR)/files.f
	$(call four_state,$(MODEL_CHECK_DIR)/files.f,fakeram7_256x256_tb) --timescale 1ns/1ps > $(MODEL_CHECK_DIR)/sim.log 2>&1 \
	    || (grep -m5 -i error $(MODEL_CHECK_DIR)/sim.log; exit 1)
	grep "^MODEL PASS" $(MODEL_CHECK_DIR)/sim.log
.PHONY: macro-model-check
