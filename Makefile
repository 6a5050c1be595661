# pusch_drm: synthesis and layout on ASAP7
DESIGN := pusch_drm
BUILD := build/flow
THREADS := 8
export BUILD THREADS

# Units that release 4.0 keeps, each with its clock ports and any new input tied to the one that carries its value,
# for the proof against release 3.1's sources
RELEASE31_UNITS := llr_in_fifo:clk row_router:clk stream_setup:clk desc_queue:fab_clk,core_clk \
    event_sync:core_clk,fab_clk sync_2ff:clk clock_gate:clk sram_2p_128x64:clk

include tools/tools.mk
include tools/equiv31.mk


# Kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIBS_SLOW := $(call corner_libs,SS)
export LIBS_FAST := $(call corner_libs,FF)
export MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cells: weak ones crowd the pins. Every register becomes a scan flop after the floorplan, so
# flip-flops without a scan twin (DFFHQx4, DFFLQx4), with asynchronous pins or latches are barred,
# and scan flops come only from that swap.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*

# Corner and mode of the layout, named as sign-off names them
export SIGNOFF_ROLE := slow
export SIGNOFF_CORNER := SS
export SIGNOFF_MODE := func
export SDC_FUNC := constraints/$(DESIGN).func.sdc

# Design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATHER_DEPTH ?=
export GATHER_DEPTH

# Outline: frozen in flow/outline.tcl, which 'make outline RUN=name' writes from a synthesis at the planned
# utilization (specification, section Release 3.0)
export OUTLINE ?= flow/outline.tcl
UTILIZATION := 59

# Content stamps: a stage reruns only when the digest of its inputs changes
STAMPS := $(BUILD)/stamps
define stamp
@mkdir -p $(STAMPS)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts global_route route final final-report gds lef lib netlist spef sdc handoff signoff final-picture report picture global-route-picture units-picture region-report checks equiv early-def outline spare-grid clean FORCE
all: place

# Synthesis
$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) FORCE
	$(stamp)
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1
synth: $(BUILD)/synth/$(DESIGN).v

# Outline, macro places and pin places, from the netlist
$(STAMPS)/sizing: $(BUILD)/synth/$(DESIGN).v flow/size_outline.py flow/place_macros.py flow/place_pins.py FORCE
	$(stamp)
$(BUILD)/outline.tcl: $(STAMPS)/sizing
	python3 flow/size_outline.py $(BUILD)/synth/$(DESIGN).v --lef $(CELL_LEFS) $(MACRO_LEFS) --taps-per-um 0.035 --utilization $(UTILIZATION) -o $@
$(BUILD)/macros.tcl: $(STAMPS)/sizing $(OUTLINE)
	python3 flow/place_macros.py $(BUILD)/synth/$(DESIGN).v --outline $(OUTLINE) --lef $(MACRO_LEFS) -o $@
$(BUILD)/pins.tcl: $(STAMPS)/sizing $(OUTLINE)
	python3 flow/place_pins.py $(BUILD)/synth/$(DESIGN).v --outline $(OUTLINE) -o $@
outline: $(STAMPS)/sizing
	python3 flow/size_outline.py $(BUILD)/synth/$(DESIGN).v --lef $(CELL_LEFS) $(MACRO_LEFS) --taps-per-um 0.035 \
	    --utilization $(UTILIZATION) $(if $(RUN),--run $(RUN)) -o flow/outline.tcl

# Spare cell groups: fixed with the floorplan in flow/spares.csv, which 'make spare-grid' writes
export SPARE_TABLE ?= flow/spares.csv
spare-grid: $(BUILD)/2_4_taps.odb
	python3 flow/spare_grid.py $(BUILD)/2_4_taps.def --outline $(OUTLINE) --lef $(CELL_LEFS) $(MACRO_LEFS) -o $(SPARE_TABLE)

# Layout stages, each a session that reads the last stage's database
LAYOUT_COMMON := flow/setup.tcl $(SDC_FUNC)
define layout_stage
$(STAMPS)/$(1): $(2) flow/$(3).tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	$$(call layout,flow/$(3).tcl) > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
endef
$(eval $(call layout_stage,2_1_floorplan,$(BUILD)/synth/$(DESIGN).v $(OUTLINE),floorplan))
$(eval $(call layout_stage,2_2_macros,$(BUILD)/2_1_floorplan.odb $(BUILD)/macros.tcl,macros))
$(eval $(call layout_stage,2_3_pins,$(BUILD)/2_2_macros.odb $(BUILD)/pins.tcl,pins))
$(eval $(call layout_stage,2_4_taps,$(BUILD)/2_3_pins.odb,taps))
$(eval $(call layout_stage,2_5_pdn,$(BUILD)/2_4_taps.odb,pdn))
$(eval $(call layout_stage,2_6_scan_swap,$(BUILD)/2_5_pdn.odb,scan_swap))
$(eval $(call layout_stage,2_7_spares,$(BUILD)/2_6_scan_swap.odb $(SPARE_TABLE),spares))
$(eval $(call layout_stage,3_1_place_first,$(BUILD)/2_7_spares.odb,place_first))
$(eval $(call layout_stage,3_2_scan_stitch,$(BUILD)/3_1_place_first.odb,scan_stitch))
$(eval $(call layout_stage,3_3_place,$(BUILD)/3_2_scan_stitch.odb,place))
$(eval $(call layout_stage,3_4_repair,$(BUILD)/3_3_place.odb,repair))
$(eval $(call layout_stage,3_5_detail,$(BUILD)/3_4_repair.odb,detail))
$(eval $(call layout_stage,4_1_clock,$(BUILD)/3_5_detail.odb,clock))
$(eval $(call layout_stage,4_2_clock_repair,$(BUILD)/4_1_clock.odb,clock_repair))
$(eval $(call layout_stage,5_1_global_route,$(BUILD)/4_2_clock_repair.odb,global_route))
$(eval $(call layout_stage,5_2_detail_route,$(BUILD)/5_1_global_route.odb,detail_route))
$(eval $(call layout_stage,5_3_finish,$(BUILD)/5_2_detail_route.odb,finish))

# From the clock trees on, the fast corner is loaded beside the slow one for hold
$(BUILD)/4_2_clock_repair.odb $(BUILD)/5_1_global_route.odb $(BUILD)/5_2_detail_route.odb $(BUILD)/5_3_finish.odb: private export CORNERS := slow fast

# Parasitics of a routed stage, one SPEF a corner, from a session of their own
$(BUILD)/%.slow.spef $(BUILD)/%.fast.spef: $(BUILD)/%.odb flow/extract.tcl
	CORNERS='slow fast' EXTRACT_STAGE=$* $(call layout,flow/extract.tcl) > $(BUILD)/$*.extract.log 2>&1 || (tail -20 $(BUILD)/$*.extract.log; exit 1)

# ECO on the routed layout, which writes the final database
FINAL := $(BUILD)/final/$(DESIGN)
$(STAMPS)/eco: $(BUILD)/5_3_finish.odb $(BUILD)/5_3_finish.slow.spef flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FINAL).odb: $(STAMPS)/eco
	@mkdir -p $(BUILD)/final
	$(call layout,flow/eco.tcl) > $(BUILD)/6_1_eco.log 2>&1 || (tail -20 $(BUILD)/6_1_eco.log; exit 1)
$(FINAL).odb: private export CORNERS := slow fast
$(FINAL).def $(FINAL).v: $(FINAL).odb ;

# Report of the final layout on its extracted parasitics
$(BUILD)/reports/final/figures.txt: $(FINAL).odb $(FINAL).slow.spef flow/final_report.tcl
	CORNERS='slow fast' REPORT_STAGE=final/$(DESIGN) $(call layout,flow/final_report.tcl) > $(BUILD)/final_report.log 2>&1 || (tail -20 $(BUILD)/final_report.log; exit 1)
final-report: $(BUILD)/reports/final/figures.txt
	@cat $<
	@python3 flow/trunk_wire.py $(FINAL).def | tail -1

# Hand-off views of the final layout
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_CELLS
$(FINAL).gds: $(FINAL).odb tools/gds.tcl
	$(call stream,$(FINAL).odb,$@) > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)
$(FINAL).lef: $(FINAL).odb flow/abstract.tcl
	$(call layout,flow/abstract.tcl) > $(BUILD)/final/abstract.log 2>&1 || (tail -20 $(BUILD)/final/abstract.log; exit 1)
$(FINAL).slow.lib: $(FINAL).slow.spef flow/timing_view.tcl $(SDC_FUNC)
	CORNERS=slow $(call layout,flow/timing_view.tcl) > $(BUILD)/final/view_slow.log 2>&1 || (tail -20 $(BUILD)/final/view_slow.log; exit 1)
$(FINAL).fast.lib: $(FINAL).fast.spef flow/timing_view.tcl $(SDC_FUNC)
	CORNERS=fast SIGNOFF_ROLE=fast SIGNOFF_CORNER=FF $(call layout,flow/timing_view.tcl) > $(BUILD)/final/view_fast.log 2>&1 || (tail -20 $(BUILD)/final/view_fast.log; exit 1)
$(FINAL).%.sdc: $(FINAL).slow.spef flow/write_sdc.tcl constraints/$(DESIGN).%.sdc
	MODE=$* $(call layout,flow/write_sdc.tcl) > $(BUILD)/final/sdc_$*.log 2>&1 || (tail -20 $(BUILD)/final/sdc_$*.log; exit 1)
# The 1.1 GHz grade's functional constraints on the same layout
$(FINAL).func_1100mhz.sdc: $(FINAL).slow.spef flow/write_sdc.tcl constraints/$(DESIGN).func.sdc
	MODE=func SDC_NAME=func_1100mhz CORE_PERIOD=909 $(call layout,flow/write_sdc.tcl) > $(BUILD)/final/sdc_func_1100mhz.log 2>&1 \
	    || (tail -20 $(BUILD)/final/sdc_func_1100mhz.log; exit 1)
HANDOFF := $(FINAL).gds $(FINAL).lef $(FINAL).slow.lib $(FINAL).fast.lib $(FINAL).v \
    $(FINAL).slow.spef $(FINAL).fast.spef $(FINAL).func.sdc $(FINAL).func_1100mhz.sdc $(FINAL).shift.sdc
gds: $(FINAL).gds
lef: $(FINAL).lef
lib: $(FINAL).slow.lib $(FINAL).fast.lib
netlist: $(FINAL).odb
spef: $(FINAL).slow.spef $(FINAL).fast.spef
sdc: $(FINAL).func.sdc $(FINAL).func_1100mhz.sdc $(FINAL).shift.sdc
handoff: $(HANDOFF)

include scripts/releases.mk

floorplan: $(BUILD)/2_7_spares.odb
place: $(BUILD)/3_5_detail.odb
cts: $(BUILD)/4_2_clock_repair.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_3_finish.odb
final: $(FINAL).odb

# Placed timing, area and thresholds; a picture of the placement
$(BUILD)/reports/figures.txt: $(BUILD)/3_5_detail.odb flow/report.tcl
	$(call layout,flow/report.tcl) > $(BUILD)/report.log 2>&1 || (tail -20 $(BUILD)/report.log; exit 1)
report: $(BUILD)/reports/figures.txt
	@cat $<
$(BUILD)/3_5_detail.png: $(BUILD)/3_5_detail.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/3_5_detail.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
picture: $(BUILD)/3_5_detail.png
$(BUILD)/5_1_global_route.png: $(BUILD)/5_1_global_route.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/5_1_global_route.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture_global_route.log 2>&1
global-route-picture: $(BUILD)/5_1_global_route.png
# Registers coloured by unit, as the floorplan groups them, on the global-route DEF
$(BUILD)/5_1_global_route.units.png: $(BUILD)/5_1_global_route.odb scripts/unit_map.py scripts/region_density.py
	python3 scripts/unit_map.py $(BUILD)/5_1_global_route.def --lef $(CELL_LEFS) $(MACRO_LEFS) -o $@
units-picture: $(BUILD)/5_1_global_route.units.png
# Density of each region and the units' registers in their regions, at global route and on the final layout
region-report: $(BUILD)/5_1_global_route.odb $(FINAL).odb
	python3 scripts/region_density.py $(BUILD)/5_1_global_route.def --lef $(CELL_LEFS) $(MACRO_LEFS) --map 13 \
	    --budget 70 --share 80
	python3 scripts/region_density.py $(FINAL).def --lef $(CELL_LEFS) $(MACRO_LEFS) --budget 70 --share 80
$(FINAL).png: $(FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
final-picture: $(FINAL).png

# Own checks of the placed design: the floorplan and scan plan, then constraints, macros and supplies
plan_check = python3 scripts/check_plan.py --floorplan $(BUILD)/2_4_taps.def --placed $(BUILD)/3_5_detail.def \
    --outline $(OUTLINE) --setup flow/setup.tcl --spares $(SPARE_TABLE) --lef $(CELL_LEFS) $(MACRO_LEFS)
checks: place
	@mkdir -p $(BUILD)/checks
	@$(plan_check)
	@CHECK_ODB=$(BUILD)/3_5_detail.odb $(call layout,scripts/check_placed.tcl) > $(BUILD)/checks/placed.log 2>&1; \
	    status=$$?; grep -E "^FAIL|design check" $(BUILD)/checks/placed.log; exit $$status

# The placed DEF for the early sign-off run
early-def: $(BUILD)/placed.def
$(BUILD)/placed.def: $(BUILD)/3_5_detail.odb
	cp $(BUILD)/3_5_detail.def $@

# Equivalence of the last netlist with the RTL
$(STAMPS)/equiv: $(EQUIV_NETLIST) $(BUILD)/synth/$(DESIGN).v $(RTL_FILES) tools/tools.mk tools/strip_ports.py FORCE
	$(stamp)
$(BUILD)/equiv/equivalent: $(STAMPS)/equiv
	$(prove_equivalence)
	touch $@
equiv: $(BUILD)/equiv/equivalent

# Sign-off: every step from the checkout to the hand-off views, then the sign-off command
# and the project's own reports; the target fails where either fails
-include scripts/reports.mk
# Power of a layout on the workload at the typical corner (POWER_LAYOUT, POWER_PERIOD)
include scripts/power.mk
include tests/sweep/sweep.mk

# The arbiters' hint table is generated: break-table writes it again, and break-table-check fails when the committed
# file differs from what the generator writes
break-table:
	python3 scripts/gen_break_table.py rtl/break_table_pkg.sv
break-table-check:
	@mkdir -p $(BUILD)/break_table
	python3 scripts/gen_break_table.py $(BUILD)/break_table/break_table_pkg.sv
	@diff -u rtl/break_table_pkg.sv $(BUILD)/break_table/break_table_pkg.sv \
	    && echo "break table: rtl/break_table_pkg.sv is the generator's output" \
	    || { echo "FAIL break table: rtl/break_table_pkg.sv differs from scripts/gen_break_table.py's output"; exit 1; }
.PHONY: break-table break-table-check
include tests/bench/bench.mk
include tests/transfer/transfer.mk
include tests/models/models.mk
# Release 4.0's layout, judged against the limits of both grades. SIGNOFF_FLAGS=--record writes each run's
# figures to runs/signoff.csv. Release 3.1 is rebuilt first, since the pin comparison and its fault read its abstract.
signoff: handoff final-report
	@status=0; \
	$(MAKE) --no-print-directory release31-rebuild || status=1; \
	for config in $(DESIGN)_wide_1200mhz $(DESIGN)_wide; do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for target in grade-bench grade-bench-delay reports region-report power-report transfer-compare pin-compare; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Landing checks
include ci.mk
