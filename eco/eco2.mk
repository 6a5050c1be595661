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

.PHONY: eco2-src eco2-synth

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

endif
