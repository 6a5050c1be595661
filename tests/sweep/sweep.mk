# Repetition throughput sweep: short buffers from the push floor up (16 laps and more, and 3 to 8 laps) and limited
# buffers, measured by the bench's sweep run in SWEEP_JOBS parts side by side, then summarized against the required
# 6 LLRs a cycle
SWEEP_DIR := build/sweep
SWEEP_JOBS ?= 12
SWEEP_FLOOR ?= 128

# The grade's core period: the counts are in core cycles, but the pushes arrive on fab_clk
SWEEP_PERIOD ?= 0.833
SWEEP_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SWEEP_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(SWEEP_DIR)/obj_dir/Vtb: $(RTL_FILES) $(SWEEP_BENCH) tb/pusch_drm_tb_runs.svh
	@mkdir -p $(SWEEP_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    | sed 's#^#$(CURDIR)/#' > $(SWEEP_DIR)/files.f
	echo "+incdir+$(CURDIR)/tb $(SWEEP_CELLS)" >> $(SWEEP_DIR)/files.f
	$(call two_state_build,$(SWEEP_DIR)/files.f,pusch_drm_tb,$(SWEEP_DIR))

rep-sweep: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/gen_sweep.py tests/sweep/summarize.py
	rm -rf $(SWEEP_DIR)/lists $(SWEEP_DIR)/logs && mkdir -p $(SWEEP_DIR)/lists $(SWEEP_DIR)/logs
	python3 tests/sweep/gen_sweep.py short $(SWEEP_FLOOR) $$(($(SWEEP_FLOOR) + 64)) $(SWEEP_DIR)/lists/short.txt
	python3 tests/sweep/gen_sweep.py dense $(SWEEP_FLOOR) $$(($(SWEEP_FLOOR) + 8)) $(SWEEP_DIR)/lists/dense.txt
	python3 tests/sweep/gen_sweep.py laps $(SWEEP_FLOOR) $$(($(SWEEP_FLOOR) + 32)) $(SWEEP_DIR)/lists/laps.txt
	python3 tests/sweep/gen_sweep.py limited $(SWEEP_DIR)/lists/limited.txt
	cat $(SWEEP_DIR)/lists/*.txt | split -n r/$(SWEEP_JOBS) -d - $(SWEEP_DIR)/logs/part.
	for part in $(SWEEP_DIR)/logs/part.*; do \
	    $(SWEEP_DIR)/obj_dir/Vtb +test=sweep +sweep=$$part +period_ns=$(SWEEP_PERIOD) > $$part.log 2>&1 & \
	done; wait
	python3 tests/sweep/summarize.py --lists $(SWEEP_DIR)/lists/*.txt --logs $(SWEEP_DIR)/logs/part.*.log \
	    --table $(SWEEP_DIR)/table.txt
.PHONY: rep-sweep

# Local search for slower codeblocks from the floor to twice the floor, seeded by the last sweep and by the listed
# slow cases under repetition, which the sweep does not reach
SEARCH_GENERATIONS ?= 20
rep-search: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/search.py tests/sweep/rep_cases.txt tests/sweep/slowest.txt
	@test -d $(SWEEP_DIR)/logs || { echo "rep-search: no sweep logs (make rep-sweep)"; exit 1; }
	rm -rf $(SWEEP_DIR)/search && mkdir -p $(SWEEP_DIR)/search
	sed -e 's/#.*//' -e '/^ *$$/d' tests/sweep/rep_cases.txt tests/sweep/slowest.txt > $(SWEEP_DIR)/search/seeds.txt
	$(SWEEP_DIR)/obj_dir/Vtb +test=sweep +sweep=$(SWEEP_DIR)/search/seeds.txt +period_ns=$(SWEEP_PERIOD) \
	    > $(SWEEP_DIR)/search/seeds.log 2>&1
	@grep -q "BENCH PASS" $(SWEEP_DIR)/search/seeds.log || { echo "rep-search: seed run without BENCH PASS"; exit 1; }
	python3 tests/sweep/search.py --bench $(SWEEP_DIR)/obj_dir/Vtb --low $(SWEEP_FLOOR) --high $$((2 * $(SWEEP_FLOOR))) \
	    --generations $(SEARCH_GENERATIONS) --period $(SWEEP_PERIOD) --jobs $(SWEEP_JOBS) --out $(SWEEP_DIR)/search \
	    $(SWEEP_DIR)/logs/part.*.log $(SWEEP_DIR)/search/seeds.log
.PHONY: rep-search

# Bank load of a lap for the workload's cases under repetition: a derived bound beside the measured rates
bank-load:
	python3 tests/sweep/bank_load.py --detail
.PHONY: bank-load

# The slowest codeblocks, each after PRECEDING_COUNT codeblocks drawn from the sweep's lists, since a short buffer's
# rate depends on the arbiters' state that the codeblock before it leaves
PRECEDING_COUNT ?= 24
rep-preceding: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/preceding.py tests/sweep/slowest.txt
	@test -d $(SWEEP_DIR)/lists || { echo "rep-preceding: no sweep lists (make rep-sweep)"; exit 1; }
	rm -rf $(SWEEP_DIR)/preceding
	python3 tests/sweep/preceding.py --bench $(SWEEP_DIR)/obj_dir/Vtb --pool $(SWEEP_DIR)/lists/short.txt \
	    $(SWEEP_DIR)/lists/laps.txt --cases tests/sweep/slowest.txt --count $(PRECEDING_COUNT) --jobs $(SWEEP_JOBS) \
	    --period $(SWEEP_PERIOD) --out $(SWEEP_DIR)/preceding
.PHONY: rep-preceding

# Rates without repetition where a wrap leaves a single position in a bank word: a measurement beside the locked
# figure, with no goal of its own (specification, section Release 4.0)
norep-wrap: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/norep_wrap.txt
	@mkdir -p $(SWEEP_DIR)
	grep -v '^#' tests/sweep/norep_wrap.txt > $(SWEEP_DIR)/norep_wrap.txt
	$(SWEEP_DIR)/obj_dir/Vtb +test=sweep +sweep=$(SWEEP_DIR)/norep_wrap.txt +period_ns=$(SWEEP_PERIOD) \
	    > $(SWEEP_DIR)/norep_wrap.log 2>&1
	@grep -q "BENCH PASS" $(SWEEP_DIR)/norep_wrap.log || { echo "norep-wrap: no BENCH PASS"; exit 1; }
	@grep "^SWEEP" $(SWEEP_DIR)/norep_wrap.log | sort -k3 -n | awk '{print} END {print NR " codeblocks"}'
.PHONY: norep-wrap

# Committed lists held to a rate: the file lists in 2 run one after another in a single sweep run, so that each
# codeblock follows the one listed before it, and every rate must reach 3
define sweep_check
@mkdir -p $(SWEEP_DIR)
sed -e 's/#.*//' -e '/^ *$$/d' $(2) > $(SWEEP_DIR)/$(1).txt
$(SWEEP_DIR)/obj_dir/Vtb +test=sweep +sweep=$(SWEEP_DIR)/$(1).txt +period_ns=$(SWEEP_PERIOD) \
    > $(SWEEP_DIR)/$(1).txt.log 2>&1 || true
python3 tests/sweep/check_rates.py --min $(3) $(SWEEP_DIR)/$(1).txt
endef

# Without repetition every codeblock runs at 16 LLRs a cycle: breaks that leave one or two positions in a bank word,
# and the wrap class of norep-wrap
norep-check: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/norep_cases.txt tests/sweep/norep_wrap.txt tests/sweep/check_rates.py
	$(call sweep_check,norep_check,tests/sweep/norep_cases.txt tests/sweep/norep_wrap.txt,16.00)

# Under repetition every accepted codeblock runs at 6 LLRs a cycle or more: short buffers whose laps close words of
# one or two lanes, and the slowest codeblocks of the last sweep and search
rep-check: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/rep_cases.txt tests/sweep/slowest.txt tests/sweep/check_rates.py
	$(call sweep_check,rep_check,tests/sweep/rep_cases.txt tests/sweep/slowest.txt,6.00)
.PHONY: norep-check rep-check

# The rate bench of the sign-off configurations (tests/bench/pusch_drm_rate_tb.sv) reads the same lists without their
# comments, which its sweep run cannot parse: sweep-lists writes tests/sweep/norep_check.list and rep_check.list from
# the commented lists, and sweep-lists-check fails when the committed ones differ
sweep_list = sed -e 's/\#.*//' -e '/^ *$$/d' $(1) > $(2)
sweep-lists:
	$(call sweep_list,tests/sweep/norep_cases.txt tests/sweep/norep_wrap.txt,tests/sweep/norep_check.list)
	$(call sweep_list,tests/sweep/rep_cases.txt tests/sweep/slowest.txt,tests/sweep/rep_check.list)
sweep-lists-check:
	@mkdir -p $(SWEEP_DIR)/lists_check
	$(call sweep_list,tests/sweep/norep_cases.txt tests/sweep/norep_wrap.txt,$(SWEEP_DIR)/lists_check/norep_check.list)
	$(call sweep_list,tests/sweep/rep_cases.txt tests/sweep/slowest.txt,$(SWEEP_DIR)/lists_check/rep_check.list)
	@diff -u tests/sweep/norep_check.list $(SWEEP_DIR)/lists_check/norep_check.list \
	    && diff -u tests/sweep/rep_check.list $(SWEEP_DIR)/lists_check/rep_check.list \
	    && echo "sweep lists: the rate bench's lists match the commented lists" \
	    || { echo "FAIL sweep lists: run make sweep-lists"; exit 1; }
.PHONY: sweep-lists sweep-lists-check

# The listed misses without repetition, measured one after another; prints each rate and fails while any is below 16
norep-misses: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/norep_misses.txt tests/sweep/check_rates.py
	$(call sweep_check,norep_misses,tests/sweep/norep_misses.txt,16.00)
.PHONY: norep-misses

# Random long codeblocks without repetition, half of them with a filler span next to a bank-word boundary, measured
# in SWEEP_JOBS parts; prints every codeblock below 16 LLRs a cycle and fails if there is one
NOREP_RANDOM_COUNT ?= 1200
NOREP_RANDOM_SEED ?= 1
NOREP_RANDOM_DIR := $(SWEEP_DIR)/norep_random
norep-random: $(SWEEP_DIR)/obj_dir/Vtb tests/sweep/gen_norep.py tests/sweep/check_rates.py
	rm -rf $(NOREP_RANDOM_DIR) && mkdir -p $(NOREP_RANDOM_DIR)
	python3 tests/sweep/gen_norep.py --count $(NOREP_RANDOM_COUNT) --seed $(NOREP_RANDOM_SEED) $(NOREP_RANDOM_DIR)/list.txt
	split -e -n r/$(SWEEP_JOBS) -d $(NOREP_RANDOM_DIR)/list.txt $(NOREP_RANDOM_DIR)/part.
	for part in $(NOREP_RANDOM_DIR)/part.??; do \
	    $(SWEEP_DIR)/obj_dir/Vtb +test=sweep +sweep=$$part +period_ns=$(SWEEP_PERIOD) > $$part.log 2>&1 & \
	done; wait
	python3 tests/sweep/check_rates.py --min 16.00 --show below $(NOREP_RANDOM_DIR)/part.??
.PHONY: norep-random
