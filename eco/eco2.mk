# ECO 2 (busy held over the last events) on the final layout of release 2.1. The patches change a copy of
# the sources, the copy is synthesized by the frozen script, and a layout stage rewires spare cells of the
# routed database to match it.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/busy_hold_rtl.patch
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

# The ECO's own views and reports come from this Makefile run again with BUILD=$(ECO2)/flow, which must
# not see these rules
ifneq ($(BUILD),$(ECO2)/flow)

define eco2_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco2-src eco2-synth eco2 eco2-handoff eco2-reports eco2-check eco2-lef-compare base-compare

# Patched copy of the sources, with design descriptions whose paths point into it
$(ECO2)/stamps/src: $(ECO2_PATCHES) design.json design_1100mhz.json \
    $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py) FORCE
	$(eco2_stamp)
$(ECO2_SRC)/design.json: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model design.json design_1100mhz.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s --fuzz=0 -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	for description in design.json design_1100mhz.json; do \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	        d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	        d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; d["model"] = p + d["model"]; \
	        json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO2_SRC)/$$description $(ECO2_SRC) || exit 1; \
	done
eco2-src: $(ECO2_SRC)/design.json

# Synthesis of the patched copy by the frozen script, for the equivalence checks of the ECO's layout
$(ECO2)/flow/synth/$(DESIGN).v: $(ECO2_SRC)/design.json FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO2)/flow RTL_FILES="$(ECO2_RTL)" $@
eco2-synth: $(ECO2)/flow/synth/$(DESIGN).v

# Release 2.1's final DEF (run release-2.1), which the frozen sources must rebuild bit for bit before the ECO
# stands on their database
RELEASE21_DEF_SHA256 := dd45b34ebec7e9520be91df9f93c5f9dfba08667b9ef33d38c02c9246a0d6bd3
base-compare: $(FINAL).def
	@sha256sum $(FINAL).def
	@test "$$(sha256sum < $(FINAL).def | cut -d' ' -f1)" = "$(RELEASE21_DEF_SHA256)" \
	    || { echo "base-compare: $(FINAL).def differs from release 2.1's ($(RELEASE21_DEF_SHA256))"; exit 1; }

# The layout stage: spares rewired on the frozen flow's final database as the table says, nothing else moved
ECO2_TABLE := eco/busy_hold_spares.csv
ECO2_FINAL := $(ECO2)/flow/final/$(DESIGN)
$(ECO2)/stamps/layout: $(FINAL).odb $(ECO2_TABLE) flow/eco2.tcl $(LAYOUT_COMMON) FORCE
	$(eco2_stamp)
$(ECO2_FINAL).odb: $(ECO2)/stamps/layout
	@mkdir -p $(ECO2)/flow/final
	ECO_START=$(FINAL).odb ECO_TABLE=$(ECO2_TABLE) BUILD=$(ECO2)/flow CORNERS='slow fast' \
	    $(call layout,flow/eco2.tcl) > $(ECO2)/flow/6_2_eco2.log 2>&1 || (tail -20 $(ECO2)/flow/6_2_eco2.log; exit 1)
	@grep -E "^(ECO|antenna)" $(ECO2)/flow/6_2_eco2.log | grep -v "^ECO cells"
$(ECO2_FINAL).def $(ECO2_FINAL).v: $(ECO2_FINAL).odb ;
eco2: $(ECO2_FINAL).odb

# Views, final report and own reports of the ECO's layout, by the frozen design's rules. No flop was added,
# so the chains are the base's and its stitch log gives their lengths.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2)/flow ECO_LAYOUT=1
eco2-handoff: $(ECO2_FINAL).odb
	$(ECO2_MAKE) handoff final-report
eco2-reports: eco2-handoff $(ECO2_SRC)/design.json
	$(ECO2_MAKE) REPORTS=$(ECO2)/reports STITCH_LOG=$(BUILD)/3_2_scan_stitch.log RTL_FILES="$(ECO2_RTL)" reports

# The ECO's abstract against release 1.1's and release 2.1's
eco2-lef-compare: eco2-handoff $(RELEASE11_LEF)
	python3 scripts/lef_compare.py $(RELEASE11_LEF) $(ECO2_FINAL).lef
	python3 scripts/lef_compare.py $(FINAL).lef $(ECO2_FINAL).lef

# The table's connections in the ECO's netlist and DEF as they stand, and every other spare on its tie
eco2-check:
	@python3 scripts/eco_check.py --table $(ECO2_TABLE) --spares flow/spares.csv --start $(FINAL).v \
	    --netlist $(ECO2_FINAL).v --def $(ECO2_FINAL).def

endif
