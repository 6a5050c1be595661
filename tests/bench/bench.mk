# Grade testbench: exact port figures and both resets at their minimum length, built once and run at both core
# periods with the plusargs of the sign-off configuration's extra bench
GRADE_DIR := build/grade_bench
GRADE_PERIODS ?= 0.833 0.909
GRADE_JOBS ?= 4
GRADE_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(GRADE_DIR)/obj_dir/Vtb: $(RTL_FILES) $(wildcard tests/bench/*.sv tests/bench/*.svh) $(wildcard tb/models/*.sv)
	@mkdir -p $(GRADE_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))' \
	    | sed 's#^#$(CURDIR)/#' > $(GRADE_DIR)/files.f
	printf '%s\n' $(GRADE_CELLS) $(addprefix $(CURDIR)/,$(wildcard tb/models/*.sv)) +incdir+$(CURDIR)/tests/bench \
	    $(CURDIR)/tests/bench/pusch_drm_grade_tb.sv >> $(GRADE_DIR)/files.f
	$(call two_state_build,$(GRADE_DIR)/files.f,pusch_drm_grade_tb,$(GRADE_DIR))

grade-bench: $(GRADE_DIR)/obj_dir/Vtb tests/bench/run_grade.py
	python3 tests/bench/run_grade.py --bench $< --config signoff/$(DESIGN)_1200mhz.toml --top pusch_drm_grade_tb \
	    --periods $(GRADE_PERIODS) --jobs $(GRADE_JOBS) --out $(GRADE_DIR)/logs
.PHONY: grade-bench
