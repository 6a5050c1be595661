# Port traces of release 3.0 and of the working tree, compared cycle for cycle
TRACE_DIR := build/trace
TRACE_COMMIT := 4ba549e
TRACE_REFERENCE := $(TRACE_DIR)/release30
TRACE_CONFIG ?= signoff/$(DESIGN)_lowpower_1200mhz.toml
TRACE_PERIODS ?= 0.833 0.909
TRACE_JOBS ?= 4
TRACE_FLAGS ?=
TRACE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TRACE_BUILDS := $(foreach tree,release30 current,$(foreach bench,workload grade,$(TRACE_DIR)/$(tree)_$(bench)))

ifeq ($(value two_state_build),)
include tools/sim.mk
endif

# One build a line, each of its own file list and top
define trace_build
$(call two_state_build,$(1)/files.f,$$(cat $(CURDIR)/$(1)/top),$(1))

endef

# Release 3.0's testbenches come from its commit as well, so that the reference stands alone. The lists step fails
# where one of their files differs from the working tree's, since the two builds must differ in the RTL alone.
trace-compare: tests/trace/port_probe.sv tests/trace/trace_compare.py
	rm -rf $(TRACE_REFERENCE) && mkdir -p $(TRACE_REFERENCE)
	git archive $(TRACE_COMMIT) rtl design.json tb tests/bench | tar -x -C $(TRACE_REFERENCE)
	python3 tests/trace/trace_compare.py lists --reference $(TRACE_REFERENCE) --config $(TRACE_CONFIG) \
	    --cells $(TRACE_CELLS) --probe tests/trace/port_probe.sv --out $(TRACE_DIR)
	$(foreach build,$(TRACE_BUILDS),$(call trace_build,$(build)))
	python3 tests/trace/trace_compare.py run --builds $(TRACE_DIR) --runs $(TRACE_DIR)/runs --config $(TRACE_CONFIG) \
	    --periods $(TRACE_PERIODS) --jobs $(TRACE_JOBS) $(TRACE_FLAGS)
.PHONY: trace-compare
