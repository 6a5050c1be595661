# ECO 1 (CB_LONG) on the final layout of release 1.0. The patches change a copy of the sources, the copy
# is synthesized, and the layout stage joins what the new netlist needs to the frozen database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/cb_long_rtl.patch eco/cb_long_model.patch eco/cb_long_bench.patch
ECO1_FINAL := $(ECO1)/final/$(DESIGN)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

# The ECO's own views and reports come from this Makefile run again with BUILD=$(ECO1), which
# must not see these rules
ifneq ($(BUILD),$(ECO1))

define eco1_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco1-src eco1-synth eco1 eco1-handoff eco1-reports

# Patched copy of the sources, with a design description whose paths point into it
$(ECO1)/stamps/src: $(ECO1_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py) FORCE
	$(eco1_stamp)
$(ECO1_SRC)/design.json: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; d["model"] = p + d["model"]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO1_SRC)
eco1-src: $(ECO1_SRC)/design.json

# Synthesis of the patched RTL, by the frozen design's script and its content stamps
$(ECO1)/synth/$(DESIGN).v: $(ECO1_SRC)/design.json FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)" synth
eco1-synth: $(ECO1)/synth/$(DESIGN).v

# The patch: cones of the new netlist that the frozen layout lacks
$(ECO1)/stamps/patch: $(ECO1)/synth/$(DESIGN).v $(FINAL).v flow/eco_patch.py FORCE
	$(eco1_stamp)
$(ECO1)/patch.tcl: $(ECO1)/stamps/patch
	python3 flow/eco_patch.py --new $(ECO1)/synth/$(DESIGN).v --layout $(FINAL).v \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBS_SLOW) --inserted 'scan_out*' -o $@ --report $(ECO1)/patch.txt

# The ECO stage on the routed database of release 1.0, then its parasitics and a timing repair on
# the nets that it touched
$(ECO1)/stamps/patched: $(FINAL).odb $(ECO1)/patch.tcl flow/eco1.tcl $(LAYOUT_COMMON) $(BUILD)/3_2_scan_stitch.log FORCE
	$(eco1_stamp)
$(ECO1)/6_2_eco1.odb: $(ECO1)/stamps/patched
	@mkdir -p $(ECO1)/final
	ECO_START=$(FINAL).odb ECO_PATCH=$(ECO1)/patch.tcl ECO_STITCH_LOG=$(BUILD)/3_2_scan_stitch.log BUILD=$(ECO1) \
	    CORNERS='slow fast' $(call layout,flow/eco1.tcl) > $(ECO1)/6_2_eco1.log 2>&1 || (tail -20 $(ECO1)/6_2_eco1.log; exit 1)
$(ECO1)/6_2_eco1.slow.spef: $(ECO1)/6_2_eco1.odb flow/extract.tcl
	BUILD=$(ECO1) CORNERS='slow fast' EXTRACT_STAGE=6_2_eco1 $(call layout,flow/extract.tcl) > $(ECO1)/6_2_eco1.extract.log 2>&1 \
	    || (tail -20 $(ECO1)/6_2_eco1.extract.log; exit 1)
$(ECO1)/stamps/repair: $(ECO1)/6_2_eco1.odb $(ECO1)/6_2_eco1.slow.spef flow/eco1_repair.tcl $(LAYOUT_COMMON) FORCE
	$(eco1_stamp)
$(ECO1_FINAL).odb: $(ECO1)/stamps/repair
	BUILD=$(ECO1) CORNERS='slow fast' $(call layout,flow/eco1_repair.tcl) > $(ECO1)/6_3_eco1_repair.log 2>&1 \
	    || (tail -20 $(ECO1)/6_3_eco1_repair.log; exit 1)
eco1: $(ECO1_FINAL).odb

# Views, final report and own reports of the ECO's layout, by the frozen design's rules
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) ECO_LAYOUT=1
eco1-handoff: $(ECO1_FINAL).odb
	$(ECO1_MAKE) handoff final-report
eco1-reports: $(ECO1_FINAL).odb
	$(ECO1_MAKE) REPORTS=$(ECO1)/reports STITCH_LOG=$(ECO1)/6_2_eco1.log RTL_FILES="$(ECO1_RTL)" reports
endif
