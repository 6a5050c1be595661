# Own reports on the newest layout: clock tree, slew, thresholds, scan shift and reset from X
ifndef REPORTS_MK
REPORTS_MK := 1
REPORTS_TOP := $(firstword $(MAKEFILE_LIST))
REPORTS := build/reports
REPORT_THREADS := 4

# The final layout and netlist, or else the last stage that the flow wrote. The timing
# reports read a copy, since the flow may write the stage again while they run.
ifndef LAYOUT
LAYOUT := $(or $(wildcard $(BUILD)/final/$(DESIGN).def),$(lastword $(sort $(wildcard $(BUILD)/[3-9]_*.def))))
endif
ifndef NETLIST
NETLIST := $(or $(wildcard $(BUILD)/final/$(DESIGN).v),$(lastword $(sort $(wildcard $(BUILD)/[3-9]_*.v))))
endif
STITCH_LOG ?= $(BUILD)/3_2_scan_stitch.log

REPORT_TARGETS := clock-report slew-report vt-report scan-sim xreset-sim view-check port-offset
.PHONY: reports $(REPORT_TARGETS)

# Every report runs, and the target fails if any of them failed
reports:
	@failed=""; \
	for report in $(REPORT_TARGETS); do \
	    $(MAKE) --no-print-directory -f $(REPORTS_TOP) -f scripts/reports.mk $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi; \
	echo "reports: all passed"

# A timing session on the layout's copy in folder $(4): script $(1), mode $(2), corner $(3)
role_SS := slow
role_FF := fast
role_TT := typical
define timing_session
LAYOUT_DEF=$(4)/layout.def LAYOUT_SPEF=$(4)/layout.spef LAYOUT_NAME=$(LAYOUT) LAYOUT_SDC=constraints/$(DESIGN).$(2).sdc \
    CORNER_LIBS="$(call corner_libs,$(3))" REPORTS=$(4) SIGNOFF_ROLE=$(role_$(3)) SIGNOFF_CORNER=$(3) SIGNOFF_MODE=$(2) \
    $(call layout,$(1)) > $(4)/$(2)_$(3).log 2>&1 || (tail -20 $(4)/$(2)_$(3).log; exit 1)
endef

# Parasitics of the layout's copy in folder $(1), by OpenROAD's extractor (scripts/extract_layout.tcl); a DEF without
# routed wires gets none, and the sessions then estimate from placement
define extract_copy
@rm -f $(1)/layout.spef
@EXTRACT_DEF=$(1)/layout.def EXTRACT_SPEF=$(1)/layout.spef openroad -exit -no_init -threads $(THREADS) \
    scripts/extract_layout.tcl > $(1)/extract.log 2>&1 || (tail -20 $(1)/extract.log; exit 1)
endef

# Clock tree at SS in the functional mode
clock-report: THREADS := $(REPORT_THREADS)
clock-report:
	@test -f "$(LAYOUT)" || (echo "clock report: no layout to read"; exit 1)
	@mkdir -p $(REPORTS)/clock
	@cp $(LAYOUT) $(REPORTS)/clock/layout.def
	$(call extract_copy,$(REPORTS)/clock)
	@$(call timing_session,scripts/clock_report.tcl,func,SS,$(REPORTS)/clock)
	@python3 scripts/clock_report.py $(REPORTS)/clock/clock_timing.txt --def $(REPORTS)/clock/layout.def \
	    --tech-lef $(TECH_LEF) -o $(REPORTS)/clock.txt

# Slew at each corner in both modes
SLEW_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF TT,$(mode)_$(corner)))
slew-report: THREADS := $(REPORT_THREADS)
slew-report:
	@test -f "$(LAYOUT)" || (echo "slew report: no layout to read"; exit 1)
	@mkdir -p $(REPORTS)/slew
	@cp $(LAYOUT) $(REPORTS)/slew/layout.def
	$(call extract_copy,$(REPORTS)/slew)
	@$(foreach session,$(SLEW_SESSIONS),$(call timing_session,scripts/slew_report.tcl,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(REPORTS)/slew);)
	@python3 scripts/slew_report.py $(SLEW_SESSIONS:%=$(REPORTS)/slew/%.txt) -o $(REPORTS)/slew.txt

# Threshold flavours and utilization
vt-report:
	@test -f "$(LAYOUT)" || (echo "vt report: no layout to read"; exit 1)
	@mkdir -p $(REPORTS)
	@python3 scripts/vt_report.py $(LAYOUT) --lef $(CELL_LEFS) $(MACRO_LEFS) -o $(REPORTS)/vt.txt

# Scan shift through every chain of the netlist
MACRO_MODELS := tests/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv
scan-sim:
	@test -f "$(NETLIST)" || (echo "scan shift: no netlist to read"; exit 1)
	@python3 scripts/scan_sim.py $(NETLIST) --stitch-log $(STITCH_LOG) --kit-models $(PLATFORM_DIR)/verilog/stdcell \
	    --models scripts/scan_cells.v $(MACRO_MODELS) scripts/scan_shift_tb.sv \
	    --work $(REPORTS)/scan --threads $(REPORT_THREADS) -o $(REPORTS)/scan.txt

# Liberty views of a layout against the block's own timing at each corner, with the view as the
# only cell of a wrapper. VIEW_LAYOUT is the folder with the layout, its SPEF and its views.
VIEW_LAYOUT ?= $(BUILD)/final
VIEW_WORK := $(REPORTS)/views
grade_slow := SS
grade_fast := FF
define view_session
VIEW_CHECK_ROLE=$(1) VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_CHECK_WORK=$(VIEW_WORK) CORNERS=$(2) SIGNOFF_ROLE=$(2) \
    SIGNOFF_CORNER=$(grade_$(2)) $(call layout,scripts/view_check.tcl) > $(VIEW_WORK)/$(1)_$(2).log 2>&1 \
    || (tail -20 $(VIEW_WORK)/$(1)_$(2).log; echo "view check: the $(1) session at $(2) failed"; exit 1)
endef
.PHONY: view-check
view-check: THREADS := $(REPORT_THREADS)
view-check:
	@for corner in slow fast; do for file in $(DESIGN).odb $(DESIGN).$$corner.spef $(DESIGN).$$corner.lib; do \
	    test -f $(VIEW_LAYOUT)/$$file || { echo "view check: no $(VIEW_LAYOUT)/$$file"; exit 1; }; done; done
	@rm -rf $(VIEW_WORK) && mkdir -p $(VIEW_WORK)
	@python3 scripts/view_check.py wrapper $(VIEW_LAYOUT)/$(DESIGN).slow.lib -o $(VIEW_WORK)/wrapper_slow.v
	@$(call view_session,block,slow)
	@$(call view_session,view,slow)
	@python3 scripts/view_check.py wrapper $(VIEW_LAYOUT)/$(DESIGN).fast.lib -o $(VIEW_WORK)/wrapper_fast.v
	@$(call view_session,block,fast)
	@$(call view_session,view,fast)
	@python3 scripts/view_check.py compare $(foreach corner,slow fast,--pair $(VIEW_WORK)/block_$(corner).txt \
	    $(VIEW_WORK)/view_$(corner).txt) --layout $(VIEW_LAYOUT) -o $(REPORTS)/views.txt

# Port slacks under the hand-off SDCs against the block's constraints, by interface
OFFSET_WORK := $(REPORTS)/offset
OFFSET_FINAL := $(BUILD)/final/$(DESIGN)
OFFSET_MODES := func:func:833 func_1100mhz:func:909 shift:shift:833
define offset_session
OFFSET_SDC=$(1) OFFSET_OUT=$(2).txt CORE_PERIOD=$(3) $(call layout,scripts/port_offset.tcl) > $(2).log 2>&1 \
    || (tail -20 $(2).log; echo "port offset: the session on $(1) failed"; exit 1)
endef
.PHONY: port-offset
port-offset: THREADS := $(REPORT_THREADS)
port-offset:
	@for file in $(OFFSET_FINAL).odb $(OFFSET_FINAL).slow.spef $(foreach entry,$(OFFSET_MODES),$(OFFSET_FINAL).$(word 1,$(subst :, ,$(entry))).sdc); do \
	    test -f $$file || { echo "port offset: no $$file"; exit 1; }; done
	@rm -rf $(OFFSET_WORK) && mkdir -p $(OFFSET_WORK)
	@$(foreach entry,$(OFFSET_MODES),$(call offset_session,constraints/$(DESIGN).$(word 2,$(subst :, ,$(entry))).sdc,$(OFFSET_WORK)/block_$(word 1,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))));)
	@$(foreach entry,$(OFFSET_MODES),$(call offset_session,$(OFFSET_FINAL).$(word 1,$(subst :, ,$(entry))).sdc,$(OFFSET_WORK)/handoff_$(word 1,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))));)
	@status=0; for entry in $(OFFSET_MODES); do name=$${entry%%:*}; \
	    python3 scripts/port_offset.py $(OFFSET_WORK)/block_$$name.txt $(OFFSET_WORK)/handoff_$$name.txt \
	        -o $(OFFSET_WORK)/$$name.txt || status=1; done; \
	    cat $(OFFSET_WORK)/func.txt $(OFFSET_WORK)/func_1100mhz.txt $(OFFSET_WORK)/shift.txt > $(REPORTS)/port_offset.txt; exit $$status

# Both resets from X, on the RTL and on the netlist. The RTL's clock gates are the kit's cell,
# whose model needs the primitives in the buffer models' file.
include tools/sim.mk
SIM_THREADS := $(REPORT_THREADS)
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
XRESET := $(REPORTS)/xreset
xreset-sim:
	@test -f "$(NETLIST)" || (echo "xreset: no netlist to read"; exit 1)
	@mkdir -p $(XRESET)
	@rm -f $(XRESET)/*.log $(XRESET)/*.status
	@printf '%s\n' $(RTL_FILES) $(filter %INVBUF_RVT_TT_201020.v %SEQ_RVT_TT_220101.v,$(KIT_MODELS)) \
	    $(MACRO_MODELS) scripts/xreset_tb.sv > $(XRESET)/rtl.f
	@printf '%s\n' $(XRESET)/netlist.v $(KIT_MODELS) $(MACRO_MODELS) scripts/xreset_tb.sv > $(XRESET)/netlist.f
	@python3 scripts/rvt_netlist.py $(NETLIST) $(XRESET)/netlist.v
	@$(call four_state,$(XRESET)/rtl.f,xreset_tb) > $(XRESET)/rtl.log 2>&1; echo $$? > $(XRESET)/rtl.status
	@$(call four_state_netlist,$(XRESET)/netlist.f,xreset_tb) > $(XRESET)/netlist.log 2>&1; echo $$? > $(XRESET)/netlist.status
	@python3 scripts/xreset_report.py --run RTL $(XRESET)/rtl --run $(NETLIST) $(XRESET)/netlist -o $(REPORTS)/xreset.txt
endif
