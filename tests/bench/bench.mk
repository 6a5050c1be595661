# Grade testbench: exact port figures and both resets at their minimum length, built once and run at both core
# periods with the plusargs of the sign-off configuration's extra bench
GRADE_DIR := build/grade_bench
GRADE_PERIODS ?= 0.833 0.909
GRADE_JOBS ?= 4
GRADE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GRADE_SOURCES := $(RTL_FILES) $(wildcard tests/bench/*.sv tests/bench/*.svh) $(wildcard tb/models/*.sv)

# File list in folder 1 with file 2 as the synchronizer, and the build
define grade_build
@mkdir -p $(1)
python3 -c 'import json; f = json.load(open("design.json"))["files"]; f[f.index("rtl/sync_2ff.sv")] = "$(2)"; print("\n".join(f))' \
    | sed 's#^#$(CURDIR)/#' > $(1)/files.f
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
