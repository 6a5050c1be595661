# Release 4.0's unchanged units against release 3.1's sources (its head commit), both ways, with the proof recipe of
# tools.mk. RELEASE31_UNITS lists each unit with its clock ports, and after a second colon any input that release 4.0
# added, tied to the input that drives the same value at the top (new_input=old_input). The proofs read a copy of
# the new side's sources in which each such input is a wire of that value. RELEASE31_SOURCES is the folder whose rtl/
# is the new side, so that a changed copy can be checked. Units with a scan_en input hold it at 0.
EQUIV31 := build/equiv31
EQUIV31_RELEASE := af6e07b
RELEASE31_UNITS ?=
RELEASE31_SOURCES ?= .
EQUIV31_RTL = $(addprefix $(EQUIV31)/new/,$(RTL_FILES))
EQUIV31_RELEASE_RTL = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + name for name in \
    json.load(open(sys.argv[1]))["files"]))' $(EQUIV31)/release/design.json $(EQUIV31)/release/)

# A unit's job: top 1, clocks 2 as a quoted list, constants line 3
define EQUIV31_UNIT_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(2)]
control_rule: off
$(3)
hints: ['in/stages']
budget_wall_s: 600
threads: $(THREADS)
report_json: 'report.json'
endef

equiv31_constants = $(if $(shell grep -lw scan_en $(RELEASE31_SOURCES)/rtl/$(1).sv),constants: {scan_en: 0})
equiv31_clocks = $(subst $(eval) ,$(comma) ,$(foreach clock,$(subst $(comma), ,$(1)),'$(clock)'))

# Input 2 of the unit in file 1 becomes a wire driven by input 3
equiv31_tie = python3 -c 'import re, sys; path, port, source = sys.argv[1:]; text = open(path).read(); \
    text, count = re.subn(r"\n[ \t]*input[ \t]+logic[ \t]+" + port + r"[ \t]*,", "", text, count=1); \
    head, end, tail = text.partition(");"); \
    sys.exit(path + ": no input " + port + " to tie") if count != 1 or not end else None; \
    open(path, "w").write(head + end + "\n\n  logic " + port + ";\n  assign " + port + " = " + source + ";\n" + tail)' \
    $(1) $(2) $(3)

# Unit 1 with clocks 2 in folder 3, the reference from files 4 and the netlist from files 5
equiv31_unit = $(call release_prove,$(3),$(call EQUIV31_UNIT_JOB,$(1),$(2),$(call equiv31_constants,$(1))),$(1),$(4), \
    $(SYNTH) --top $(1) $(PROOF_LIBS) --same-polarity --stages $(3)/synth/stages -o $(3)/synth/$(1).v $(5))

# Both pairings of unit 1 with clocks 2
define equiv31_pair
$(call equiv31_unit,$(1),$(2),$(EQUIV31)/$(1)_new,$(EQUIV31_RELEASE_RTL),$(EQUIV31_RTL))
$(call equiv31_unit,$(1),$(2),$(EQUIV31)/$(1)_release,$(EQUIV31_RTL),$(EQUIV31_RELEASE_RTL))

endef

# The job files are written as the recipe is expanded, before its first line runs, so the folders come first
EQUIV31_FOLDERS = $(foreach entry,$(RELEASE31_UNITS),$(foreach side,new release,$(EQUIV31)/$(word 1,$(subst :, ,$(entry)))_$(side)))
$(EQUIV31)/%:
	mkdir -p $@

release31-equiv: | $(EQUIV31_FOLDERS)
	@test -n "$(RELEASE31_UNITS)" || { echo "release31-equiv: no units listed"; exit 1; }
	rm -rf $(EQUIV31)/release && mkdir -p $(EQUIV31)/release
	git archive $(EQUIV31_RELEASE) rtl design.json | tar -x -C $(EQUIV31)/release
	rm -rf $(EQUIV31)/new && mkdir -p $(EQUIV31)/new && cp -r $(RELEASE31_SOURCES)/rtl $(EQUIV31)/new/
	$(foreach entry,$(RELEASE31_UNITS),$(foreach tie,$(subst $(comma), ,$(word 3,$(subst :, ,$(entry)))),$(call equiv31_tie,$(EQUIV31)/new/rtl/$(word 1,$(subst :, ,$(entry))).sv,$(subst =, ,$(tie)));))
	$(foreach entry,$(RELEASE31_UNITS),$(call equiv31_pair,$(word 1,$(subst :, ,$(entry))),$(call equiv31_clocks,$(word 2,$(subst :, ,$(entry))))))
.PHONY: release31-equiv
