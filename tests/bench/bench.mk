# Grade testbench: exact port figures and both resets at their minimum length, built once and run at both core
# periods with the plusargs of the sign-off configuration's extra bench
GRADE_DIR := build/grade_bench
GRADE_PERIODS ?= 0.833 0.909
GRADE_JOBS ?= 4
GRADE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GRADE_SOURCES := $(RTL_FILES) $(wildcard tests/bench/*.sv tests/bench/*.svh) $(wildcard tb/models/*.sv)

# Defines of the grade bench's entry in sign-off configuration 1, appended to file list 2
grade_defines = python3 -c 'import sys, tomllib; b = [e for e in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] \
    if e["top"] == "pusch_drm_grade_tb"]; print("\n".join("+define+" + d for d in b[0].get("defines", [])))' \
    $(1) >> $(2)

# File list in folder 1 with file 2 as the synchronizer, and the build. Argument 3 names another design description
# (its sources end in rtl/sync_2ff.sv too), argument 4 a sign-off configuration whose extra bench gives defines, and
# argument 5 more defines.
define grade_build
@mkdir -p $(1)
python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["files"]; \
    f = [sys.argv[2] if n.endswith("rtl/sync_2ff.sv") else n for n in f]; print("\n".join(f))' \
    $(or $(3),design.json) $(2) | sed 's#^#$(CURDIR)/#' > $(1)/files.f
$(if $(4),$(call grade_defines,$(4),$(1)/files.f))
$(if $(5),printf '+define+%s\n' $(5) >> $(1)/files.f)
printf '%s\n' $(GRADE_CELLS) $(addprefix $(CURDIR)/,$(wildcard tb/models/*.sv)) +incdir+$(CURDIR)/tests/bench \
    $(CURDIR)/tests/bench/pusch_drm_grade_tb.sv >> $(1)/files.f
$(call two_state_build,$(1)/files.f,pusch_drm_grade_tb,$(1))
endef

$(GRADE_DIR)/obj_dir/Vtb: $(GRADE_SOURCES)
	$(call grade_build,$(GRADE_DIR),rtl/sync_2ff.sv)

grade-bench: $(GRADE_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config signoff/$(DESIGN)_1200mhz.toml --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --out $(GRADE_DIR)/logs

# Delayed variant: the busy hold and the counts' lead over the reset copy rest on inequalities that zero-delay
# simulation cannot see. A synchronizer model delays the late side of each by its bound, one core period plus
# 80 ps of skew at launch and at capture (993 ps at 0.833 ns, 1069 ps at 0.909 ns), and leaves the early side
# (the read pointer, the counts) at 0.
GRADE_DELAY_DIR := build/grade_bench_delay
GRADE_DELAY_TESTS ?= busy_bind count_reset
GRADE_LATE ?= core_busy,core_reset

$(GRADE_DELAY_DIR)/obj_dir/Vtb: $(GRADE_SOURCES)
	$(call grade_build,$(GRADE_DELAY_DIR),tests/bench/sync_2ff_late.sv)

grade-bench-delay: $(GRADE_DELAY_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config signoff/$(DESIGN)_1200mhz.toml --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --tests $(GRADE_DELAY_TESTS) --late $(GRADE_LATE) \
	    --late-margin-ps 160 --out $(GRADE_DELAY_DIR)/logs
.PHONY: grade-bench grade-bench-delay

# Release 2.2: the same bench on the patched copy of the sources that make eco2-src leaves, with the defines and
# runs of the ECO's sign-off configuration (BUSY_HOLD=4 for the four cycles that busy is held). GRADE_PROBES adds the
# bench's view inside the design, which the busy order runs need for E - S and the orders of the synchronizers; it
# stays out of the sign-off configuration, whose mutants build the bench on a flattened design.
ECO2_GRADE_SRC := build/eco2/src
ECO2_GRADE_DESIGN := $(ECO2_GRADE_SRC)/design.json
ECO2_GRADE_CONFIG ?= signoff/$(DESIGN)_eco2_1200mhz.toml
ECO2_GRADE_DIR := build/eco2/grade_bench
ECO2_GRADE_SOURCES := $(ECO2_GRADE_DESIGN) $(addprefix $(ECO2_GRADE_SRC)/,$(RTL_FILES)) \
    $(wildcard tests/bench/*.sv tests/bench/*.svh) $(wildcard tb/models/*.sv) $(ECO2_GRADE_CONFIG)

# The copy's sources come with its design description
$(addprefix $(ECO2_GRADE_SRC)/,$(RTL_FILES)): $(ECO2_GRADE_DESIGN) ;

$(ECO2_GRADE_DIR)/obj_dir/Vtb: $(ECO2_GRADE_SOURCES)
	$(call grade_build,$(ECO2_GRADE_DIR),$(ECO2_GRADE_SRC)/rtl/sync_2ff.sv,$(ECO2_GRADE_DESIGN),$(ECO2_GRADE_CONFIG),GRADE_PROBES)

eco2-grade-bench: $(ECO2_GRADE_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config $(ECO2_GRADE_CONFIG) --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --out $(ECO2_GRADE_DIR)/logs

# Two delayed sets: release 2.1's, and the busy order runs with the counts late and the core's busy on time, the
# order that the crossings' bound can produce against the hold (each set as runs:crossings)
ECO2_GRADE_DELAY_DIR := build/eco2/grade_bench_delay
ECO2_GRADE_DELAY_SETS ?= busy_bind,count_reset:core_busy,core_reset \
    busy_done,busy_short,busy_dropped,busy_long,busy_desc:done_count,cb_count,desc_count

$(ECO2_GRADE_DELAY_DIR)/obj_dir/Vtb: $(ECO2_GRADE_SOURCES)
	$(call grade_build,$(ECO2_GRADE_DELAY_DIR),tests/bench/sync_2ff_late.sv,$(ECO2_GRADE_DESIGN),$(ECO2_GRADE_CONFIG),GRADE_PROBES)

eco2-grade-bench-delay: $(ECO2_GRADE_DELAY_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config $(ECO2_GRADE_CONFIG) --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --late-margin-ps 160 --out $(ECO2_GRADE_DELAY_DIR)/logs \
	    $(foreach set,$(ECO2_GRADE_DELAY_SETS),--set $(subst :, ,$(set)))
.PHONY: eco2-grade-bench eco2-grade-bench-delay
