# Decoder output transfers of the working tree against release 3.1's sources, each testbench run replayed
TRANSFER_DIR := build/transfer
TRANSFER_COMMIT := af6e07b
TRANSFER_REFERENCE := $(TRANSFER_DIR)/release31
TRANSFER_SOURCES ?= .
TRANSFER_CONFIG ?= $(GRADE_CONFIG)
TRANSFER_PERIODS ?= 0.833 0.909
TRANSFER_JOBS ?= 4
TRANSFER_FLAGS ?=
TRANSFER_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TRANSFER_BUILDS := $(addprefix $(TRANSFER_DIR)/,current_workload current_grade reference_replay)

ifeq ($(value two_state_build),)
include tools/sim.mk
endif

# One build a line, each of its own file list and top
define transfer_build
$(call two_state_build,$(1)/files.f,$$(cat $(CURDIR)/$(1)/top),$(1))

endef

# Release 3.1's RTL and macro models come from its commit, so that the reference stands alone
transfer-compare: tests/transfer/transfer_probe.sv tests/transfer/transfer_replay_tb.sv tests/transfer/transfer_compare.py
	rm -rf $(TRANSFER_REFERENCE) && mkdir -p $(TRANSFER_REFERENCE)
	git archive $(TRANSFER_COMMIT) rtl design.json tb/models | tar -x -C $(TRANSFER_REFERENCE)
	python3 tests/transfer/transfer_compare.py lists --sources $(TRANSFER_SOURCES) --reference $(TRANSFER_REFERENCE) \
	    --config $(TRANSFER_CONFIG) --cells $(TRANSFER_CELLS) --probe tests/transfer/transfer_probe.sv \
	    --replay tests/transfer/transfer_replay_tb.sv --out $(TRANSFER_DIR)
	$(foreach build,$(TRANSFER_BUILDS),$(call transfer_build,$(build)))
	python3 tests/transfer/transfer_compare.py run --sources $(TRANSFER_SOURCES) --config $(TRANSFER_CONFIG) \
	    --builds $(TRANSFER_DIR) --runs $(TRANSFER_DIR)/runs --periods $(TRANSFER_PERIODS) --jobs $(TRANSFER_JOBS) \
	    $(TRANSFER_FLAGS)
.PHONY: transfer-compare
