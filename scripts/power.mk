# Power of a layout on the locked workload: the simulator's activity of the layout's own netlist, the flow's power
# analysis at the typical corner, and the table by group and by unit
ifndef POWER_MK
POWER_MK := 1
include tools/power_sim.mk

POWER_LAYOUT ?= $(BUILD)/final
POWER_PERIOD ?= 0.833
POWER_OUT ?= build/power/$(notdir $(patsubst %/,%,$(POWER_LAYOUT)))
POWER_THREADS := 4
POWER_SAIF ?=

# A folder holds the layout as $(DESIGN).odb or .def with $(DESIGN).v, a stage is named without suffix
# (build/flow/3_5_detail). A stage without a netlist gets one written from its database. Without a typical SPEF
# beside the layout the session extracts or estimates.
power_stem = $(if $(wildcard $(POWER_LAYOUT)/$(DESIGN).*),$(POWER_LAYOUT)/$(DESIGN),$(POWER_LAYOUT))
power_database = $(or $(wildcard $(power_stem).odb),$(power_stem).def)
power_netlist = $(or $(wildcard $(power_stem).v),$(POWER_OUT)/layout.v)
POWER_SPEF ?= $(wildcard $(power_stem).typical.spef)

# The kit's models exist in RVT only, so the simulation runs on a copy of the netlist with RVT names
POWER_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v
POWER_MACRO_MODELS := tests/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv
POWER_BENCH := pusch_drm_tb
POWER_SCOPE := $(POWER_BENCH).dut

# A session on the layout with the typical libraries
power_session = POWER_LAYOUT=$(power_database) POWER_LIBS="$(call corner_libs,TT) $(MACRO_LIBS)" $(call layout,scripts/power_report.tcl)

# Command 1 as step 2, timed, or a FAIL line that points to log 3
define power_step
@start=$$(date +%s); ( $(1) ) > $(3) 2>&1 || { tail -5 $(3); echo "FAIL power report: $(2) failed, see $(3)"; exit 1; }; \
    echo "power report: $(2) took $$(( $$(date +%s) - start )) s"
endef

# The workload on the layout's netlist at the period, which the bench takes as a plusarg
define power_simulation
@python3 scripts/rvt_netlist.py $(power_netlist) $(POWER_OUT)/netlist.v
@printf '%s\n' $(POWER_OUT)/netlist.v $(POWER_CELL_MODELS) $(POWER_MACRO_MODELS) +incdir+tb tb/$(POWER_BENCH).sv \
    > $(POWER_OUT)/files.f
$(call power_step,$(call netlist_activity,$(POWER_OUT)/files.f,$(POWER_BENCH),+test=workload +period_ns=$(POWER_PERIOD),$(POWER_SCOPE),$(POWER_OUT)/nets.saif) && grep -q '^BENCH PASS' $(POWER_OUT)/simulation.log,the workload's simulation,$(POWER_OUT)/simulation.log)
endef

.PHONY: power-report
power-report: THREADS := $(POWER_THREADS)
power-report: SIM_THREADS := $(POWER_THREADS)
power-report:
	@test -f $(power_database) || { echo "FAIL power report: no $(power_stem).odb or .def"; exit 1; }
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)/session
	@echo "power report: $(power_database) at $(POWER_PERIOD) ns into $(POWER_OUT)"
	$(if $(wildcard $(power_stem).v),,$(call power_step,POWER_OUT=$(POWER_OUT) POWER_NETLIST=$(POWER_OUT)/layout.v \
	    $(power_session),the netlist from the database,$(POWER_OUT)/netlist.log))
	$(if $(POWER_SAIF),@echo "power report: activity from $(POWER_SAIF)$(comma) no simulation",$(power_simulation))
	@python3 scripts/power_report.py activity $(power_netlist) $(or $(POWER_SAIF),$(POWER_OUT)/nets.saif) \
	    --scope $(subst .,/,$(POWER_SCOPE)) --design $(DESIGN) --clock core_clk --period $(POWER_PERIOD) \
	    -o $(POWER_OUT)/pins.saif
	$(call power_step,POWER_OUT=$(POWER_OUT)/session POWER_SAIF=$(POWER_OUT)/pins.saif POWER_SPEF="$(POWER_SPEF)" \
	    POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_PERIOD=$(POWER_PERIOD) SIGNOFF_ROLE=typical SIGNOFF_CORNER=TT \
	    SIGNOFF_MODE=func $(power_session),the power analysis,$(POWER_OUT)/session.log)
	@python3 scripts/power_report.py table $(POWER_OUT)/session --netlist $(power_netlist) -o $(POWER_OUT)/power.txt
endif
