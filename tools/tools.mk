# Tools of the flow: synthesis, place and route, equivalence
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

# Synthesis: a Tcl script, given the output folder and the RTL files
synthesize = $(SYNTH) tools/synth.tcl $(1) $(RTL_FILES)

# Layout: the flow's OpenROAD scripts, one session a stage
layout = $(PNR) -exit -no_init -threads $(THREADS) $(1)

# Equivalence: the last netlist of the flow against the RTL, with scan held off and the scan
# outputs taken off both. The checker refuses linked paths and inputs in its own folder, so
# it runs in the build folder's real path with the inputs one folder below.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/3_5_detail.v
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: $(THREADS)
report_json: 'report.json'
endef
comma := ,
define prove_equivalence
$(file > $(BUILD)/equiv.yaml,$(EQUIV_JOB))
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
mv $(BUILD)/equiv.yaml $(EQUIV_DIR)/job.yaml
$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBS_SLOW) $(MACRO_LIBS)) $(if $(GATHER_DEPTH),-G GATHER_DEPTH=$(GATHER_DEPTH)) \
    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
python3 tools/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || (tail -3 equiv.log; exit 1)
grep -m1 Verdict $(EQUIV_DIR)/equiv.log
endef

# GDS of the final layout
stream = GDS_ODB=$(1) GDS_OUT=$(2) $(PNR) -exit -no_init -threads $(THREADS) tools/gds.tcl

# Cell count of each unit at both gather depths, for the specification's table
count-units:
	@for depth in 2 3; do \
	    mkdir -p $(BUILD)/count_depth$$depth; \
	    GATHER_DEPTH=$$depth $(SYNTH) tools/count_units.tcl $(BUILD)/count_depth$$depth $(RTL_FILES) \
	        > $(BUILD)/count_depth$$depth/count.log 2>&1 || exit 1; \
	    echo "GATHER_DEPTH $$depth"; \
	    awk '/^=== /{unit=$$2} /cells$$/{sub(/\$$.*/, "", unit); print unit, $$1}' $(BUILD)/count_depth$$depth/unit_cells.txt; \
	done
.PHONY: count-units

# Proofs against an earlier release. The checker refuses a reference as the candidate, so each proof pairs one side's
# RTL with the other's synthesized netlist, and both pairings run because mode replace proves one way.
PROOF_LIBS = $(addprefix --lib ,$(LIBS_SLOW) $(MACRO_LIBS))

# Proof in folder 1 by job 2 with top 3: the netlist that command 5 writes to synth/ against the reference written
# from files 4
define release_prove
$(file > $(1)/job.yaml,$(2))
rm -rf $(1)/in $(1)/synth $(1)/*.log $(1)/report.json && mkdir -p $(1)/in $(1)/synth
$(SYNTH) ref --top $(3) $(PROOF_LIBS) \
    $(if $(and $(GATHER_DEPTH),$(filter $(DESIGN),$(3))),-G GATHER_DEPTH=$(GATHER_DEPTH)) \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || (tail -5 $(1)/ref.log; exit 1)
$(5) > $(1)/synth.log 2>&1 || (tail -5 $(1)/synth.log; exit 1)
cp $(1)/synth/$(3).v $(1)/in/net.v
cp -r $(1)/synth/stages $(1)/in/stages
cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
    || (grep -E "difference for|Verdict" equiv.log || tail -3 equiv.log; exit 1)
grep -m1 Verdict $(1)/equiv.log
endef
