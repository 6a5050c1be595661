# Grade testbench: exact port figures, both resets at their minimum length and busy over the last events, built once
# with the defines of the sign-off configuration's extra bench (BUSY_HOLD=4) and run at both core periods with its
# plusargs. GRADE_PROBES adds the bench's view inside the design, which the busy order runs need for E - S and the
# orders of the synchronizers; it stays out of the sign-off configuration, whose mutants build the bench on a
# flattened design.
GRADE_CONFIG ?= signoff/$(DESIGN)_wide_1200mhz.toml
GRADE_DIR := build/grade_bench
GRADE_PERIODS ?= 0.833 0.909
GRADE_JOBS ?= 4
GRADE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GRADE_MODELS := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] \
    if "/models/" in f))')
GRADE_SOURCES := $(RTL_FILES) $(wildcard tests/bench/*.sv tests/bench/*.svh) $(GRADE_MODELS) design.json $(GRADE_CONFIG)

# Defines of the grade bench's entry in the sign-off configuration, appended to file list 1
grade_defines = python3 -c 'import sys, tomllib; b = [e for e in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] \
    if e["top"] == "pusch_drm_grade_tb"]; print("\n".join("+define+" + d for d in b[0].get("defines", [])))' \
    $(GRADE_CONFIG) >> $(1)

# File list in folder 1 with file 2 as the synchronizer, and the build
define grade_build
@mkdir -p $(1)
python3 -c 'import json, sys; f = json.load(open("design.json"))["files"]; \
    f = [sys.argv[1] if n.endswith("rtl/sync_2ff.sv") else n for n in f]; print("\n".join(f))' \
    $(2) | sed 's#^#$(CURDIR)/#' > $(1)/files.f
$(call grade_defines,$(1)/files.f)
printf '+define+GRADE_PROBES\n' >> $(1)/files.f
printf '%s\n' $(GRADE_CELLS) $(addprefix $(CURDIR)/,$(GRADE_MODELS)) +incdir+$(CURDIR)/tests/bench \
    $(CURDIR)/tests/bench/pusch_drm_grade_tb.sv >> $(1)/files.f
$(call two_state_build,$(1)/files.f,pusch_drm_grade_tb,$(1))
endef

$(GRADE_DIR)/obj_dir/Vtb: $(GRADE_SOURCES)
	$(call grade_build,$(GRADE_DIR),rtl/sync_2ff.sv)

grade-bench: $(GRADE_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config $(GRADE_CONFIG) --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --out $(GRADE_DIR)/logs

# Delayed variant: the busy hold and the counts' lead over the reset copy rest on inequalities that zero-delay
# simulation cannot see. A synchronizer model delays the late side of each by its bound, one core period plus 80 ps
# of skew at launch and at capture (993 ps at 0.833 ns, 1069 ps at 0.909 ns), and leaves the early side at 0. Two
# sets run, each as runs:crossings. In the first the core's busy and reset copy are late against the read pointer and
# the counts. In the second the counts are late and the core's busy is on time, the order that the bound can
# produce against the busy hold.
GRADE_DELAY_DIR := build/grade_bench_delay
GRADE_DELAY_SETS ?= busy_bind,count_reset:core_busy,core_reset \
    busy_done,busy_short,busy_dropped,busy_long,busy_desc:done_count,cb_count,desc_count

$(GRADE_DELAY_DIR)/obj_dir/Vtb: $(GRADE_SOURCES)
	$(call grade_build,$(GRADE_DELAY_DIR),tests/bench/sync_2ff_late.sv)

grade-bench-delay: $(GRADE_DELAY_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config $(GRADE_CONFIG) --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --late-margin-ps 160 --out $(GRADE_DELAY_DIR)/logs \
	    $(foreach set,$(GRADE_DELAY_SETS),--set $(subst :, ,$(set)))
.PHONY: grade-bench grade-bench-delay
