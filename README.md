# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of four 256x128 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7 with ten SRAM macros, clocked at 1.2 GHz or 1.1 GHz (`core_clk`, one layout for both
grades) and 400 MHz (`fab_clk`), with 52,071 synthesized cells in release 2.1 (84,498 placed cells with scan, 552
spare cells, taps, clock trees and repair), which release 2.2 keeps. The processor carries six instances, one per
PUSCH pipeline.

![Routed layout of release 2.2 (run release-2.2)](runs/release-2.2.png)

**Status: Release 2.2, SIGNOFF PASS under the release bars in both grades.** Release 2.2 is release 2.1 with
`sts_busy` and STATUS bit 6 held until the events of the finished work show, so that a parent's logic may take busy
falling as the end of the work (specification, section Release 2.2). It is a metal-only ECO on release 2.1's routed
layout: 12 spare cells of two groups rewired on M1 to M7, no cell added, removed, moved or resized, and the base
layers, the supply mesh on M8 and M9, the outline, the pins and the abstract of release 2.1 kept, so a parent that
holds release 2.1's base layers takes new masks for V1 to V6 and M2 to M7 only. The ECO's layout is signed off
against the 1.2 GHz limits (`signoff/pusch_drm_eco2_1200mhz.toml`, `core_clk` at 0.833 ns) and the 1.1 GHz limits
(`signoff/pusch_drm_eco2.toml`, 0.909 ns), and release 2.1's own layout by its two configurations
(`signoff/pusch_drm_1200mhz.toml`, `signoff/pusch_drm.toml`). The release run from a clean checkout of commit 64be6a1
(run release-2.2, `make signoff SIGNOFF_FLAGS=--release`, 111 minutes) rebuilt release 2.1's final DEF (sha256
dd45b34e) and the ECO's (aa408c9f, the working build's) and ended in SIGNOFF PASS for all four configurations (30
checks in release 2.1's, 31 with the frozen check in the ECO's, every fault and the record), with nothing pending;
the grade's testbench and its delayed variant passed on both RTL versions at both periods, every one of the project's
own reports passed on both layouts, the abstract equals release 1.1's and 2.1's, the mask comparison found only V1 to
V6 and M2 to M7 changed, and the ECO's connection check passed. Under repetition every descriptor that the block
accepts runs above the required 6 LLRs a cycle, because the push rules refuse buffers with fewer than 128 non-filler
positions, which no codeblock of the standard has (specification, sections Buffers of the standard and Short buffers
and the push floor).

| target (requirements, section Targets) | limit | 1.2 GHz grade | 1.1 GHz grade | release 2.1 (1.2 / 1.1 GHz) | source |
|---|---|---|---|---|---|
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +37.8 ps | +113.8 ps | +37.8 / +113.8 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +8.4 ps (FF) | +8.4 ps (FF) | +8.3 / +8.3 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 313.9 ps | the same layout | 313.9 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 33.6 ps | the same layout | 33.6 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 94.8% core_clk, 98.5% fab_clk | the same layout | 94.8%, 98.5% | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.5 ps | the same layout | 45.5 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 73.3 ps | the same layout | 73.3 ps | own slew report |
| SLVT share of instances | <= 32% | 7.7% | the same layout | 7.7% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 1.45%, 1.51% | 1.33%, 1.38% | 1.45%, 1.51% / 1.33%, 1.38% | sign-off ir (estimate: typical-only SRAM views) |
| workload power at TT | none | 102.89 mW | 94.47 mW | 102.89 / 94.47 mW | sign-off power |
| die area (release 1.1's outline) | <= 39,574 um2 | 39,574 um2 | 39,574 um2 | 39,574 um2 | sign-off goals |
| outline and pins against releases 1.1 and 2.1 | equal | equal | equal | | `make eco2-lef-compare` |
| ECO cells added, removed, moved, resized | 0 | 0 | 0 | | sign-off frozen and goals |
| masks changed against release 2.1 | metal only | V1 to V6, M2 to M7 | the same layout | | `make mask-compare` |
| spare cells | about 1% | 552 in 48 groups, 12 used | the same layout | 552, none used | `make eco2-check` |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 7.75 | 7.75 | 7.75 | bench run test=workload |

The figures of both grades come from the whole sign-off runs on the working build (run eco2-01, the ECO's final DEF
sha256 aa408c9f on release 2.1's rebuilt final DEF dd45b34e), which the release run release-2.2 rebuilt from a clean
checkout of commit 64be6a1 (runs/release-2.2.rst); the clock, slew and threshold figures are the project's own
reports on that layout, which is the same for both grades. Release 2.1's column is its release run (run
release-2.1). `make eco2-handoff` builds the views of release 2.2 into `build/eco2/flow/final` (GDS, LEF abstract,
Liberty at SS and FF, netlist, SPEF per corner, and SDC for `func` at 833 ps, `func_1100mhz` at 909 ps and `shift`),
and `make handoff` those of release 2.1 into `build/flow/final`. The integration notes (`doc/integration.rst`)
describe them, with every difference at the ports and registers from release 2.1 and the masks that change.

## What is open or estimated

- The sign-off's DRC deck runs on 84 of the die's 420 windows; two more draws with other seeds on the ECO's layout
  are recorded in runs/release-2.2.rst. The SRAMs have typical views only, so timing through them, power and the drop
  are estimates.
- Busy's order against the last events does not hold across the resets: a codeblock whose last word was taken in the
  10 ns before a core reset can show CB_DONE as late as the edge at which busy falls, and work that ends in the last
  11 ns or so of a fabric reset shows CB_DONE after the reset with busy low (interface description, section Events).
  The hold's margin against the crossing bound rests on the specification's inequality; the delayed variant of the
  grade's testbench exercises it with one delay per crossing, not with the layout's delays.
- Hold at FF is 1.1 ps below release 2.0's (+8.4 against +9.4 ps), on the same kind of path, an AHB-Lite write data
  input into a staging register (run base-01); the ECO did not move it.
- Global routing of release 2.1 ended with 9 gcell edges one track over the adjusted capacity (release 2.0: 2); two
  of them have no free track in the routed layout (runs/release-2.2.rst, where they are located), and detailed
  routing finished with no violation.
- The minimum reset of 40 ns is 48 core cycles at exactly 1.2 GHz and 44 at 1.1 GHz, which at the constrained
  periods of 833 and 909 ps fall 20 and 4 ps short of 40 ns. The grade's testbench holds the resets for those counts.
- The crossing fixes' margins against the crossing bound and the skew limit rest on the specification's inequalities;
  the delayed variants of the grade's testbench (`make grade-bench-delay`, `make eco2-grade-bench-delay`) exercise
  them with one delay per crossing, not with a layout's delays, and no gate-level simulation with delays was run.
- Four mutants survive in both releases' draws (runs/mutants.rst), each argued there; the one mutant drawn in the
  new lines of release 2.2 was caught.
- Spare flip-flops are spread over the chains by the stitch's order of location, from 0 to 14 a `core_clk` chain and
  12 and 0 in the two `fab_clk` chains; the chains' lengths stay balanced.
- The sign-off's mutant check simulates the flattened RTL, and in that simulation a cone that reads `core_rst_n`
  together with registers alone was not evaluated again after the locked testbench changed the pin (release 2.0's
  record); a register of that kind added later may meet the same effect.
- The project's own equivalence check (`make equiv`) proves the placed netlist. On routed netlists it is
  inconclusive at the clock gates' copies (release 1.1's record), so the routed netlists rest on the sign-off's equiv
  and rtl checks, which passed in both grades on both layouts.
- The block holds circular buffers of up to 12,672 positions, as the requirements set them. Some codeblocks of the
  standard have longer buffers, and the push rules refuse them (specification, section Buffers of the standard).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` (which also says which tool runs each step), OpenROAD, Verilator, Python 3 and GNU
make.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`, about 10 minutes, in two groups side by side): model self-test, `signoff run --only lock,design,bench` on release 2.1's 1.2 GHz configuration and `--only lock,design,bench,coverage,mutants` on ECO 2's (the patched copy of the sources; release 2.1's frozen sources get coverage and mutants in `make signoff`), the grade's testbench at 0.833 and 0.909 ns and its variant with delayed synchronizers on both RTL versions, the locked bench at 0.909 ns in both 1.1 GHz configurations, synthesis to detailed placement at 0.833 ns with the plan and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make lef-compare` | the final LEF abstract against release 1.1's (outline and every pin), which `make release11-lef` rebuilds from commit ac73a43 |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X, view check, port offsets of the hand-off SDC (`make port-offset`) |
| `make grade-bench` | the grade's testbench (exact port figures, resets at their minimum length, the crossing rules at every `fab_clk` phase) at 0.833 and 0.909 ns |
| `make grade-bench-delay` | the crossing runs of the grade's testbench with the core's busy and reset copy delayed by one core period plus 160 ps at their synchronizers |
| `make spare-grid` | writes the spare cells' table `flow/spares.csv` from the floorplan |
| `make eco2-src`, `make eco2-synth` | the patched copy of the sources in `build/eco2/src` (the patches in `eco/`), and its synthesis by the frozen script |
| `make base-compare` | checks that release 2.1's rebuilt final DEF is release 2.1's (sha256 dd45b34e) |
| `make eco2`, `make eco2-handoff`, `make eco2-reports` | ECO 2 on release 2.1's final database, its views in `build/eco2/flow/final`, and the own reports of its layout |
| `make eco2-grade-bench`, `make eco2-grade-bench-delay` | the grade's testbench on the patched copy, with the busy runs and the counts-delayed set |
| `make eco2-check`, `make mask-compare`, `make eco2-lef-compare` | the ECO's connection table against its netlist and DEF, the layer-by-layer GDS comparison with release 2.1, and the ECO's abstract against release 1.1's and 2.1's |
| `make signoff` | rebuilds release 2.1's layout from a clean checkout, checks its final DEF, applies ECO 2, runs the whole sign-off of all four configurations, both grade testbenches and their delayed variants, the own reports of both layouts, the LEF and mask comparisons and the ECO check |
| `make count-units` | the cell count of each unit at both gather depths |
| `make rep-sweep`, `make rep-search` | the repetition throughput sweep from the push floor, and a local search for slower codeblocks |

The test command is `make ci`.

Releases 1.0 and 1.1 are rebuilt from commit ac73a43 (`git checkout ac73a43`, then `make signoff`), whose flow
builds release 1.0 and joins ECO 1 to it, and whose own copy of the limits of that time is what their sign-off
compares. Release 2.0 is rebuilt the same way from commit 1335211, and the head builds the layouts of release 2.1
(from its unchanged sources and scripts) and of release 2.2 (ECO 2 on it).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models (locked) |
| `tests/bench/` | the grade's testbench: exact port figures, resets at their minimum length, the crossing rules, and a bench copy of the synchronizer with a delay |
| `model/` | bit-exact reference model in Python (`python3 -m model.selftest`) |
| `tests/cases/` | vectors generated by the model, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the layout flow in Tcl stages under make, with Python for outline, macros and pins |
| `scripts/` | the own checks and reports |
| `tools/` | everything that names the tools, their versions and which tool runs each step |
| `signoff/` | sign-off configurations of release 2.1 in the 1.2 GHz grade (`pusch_drm_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm.toml`, with `design_1100mhz.json`), of ECO 2 in both grades (`pusch_drm_eco2_1200mhz.toml`, `pusch_drm_eco2.toml`), locked limits and open items |
| `eco/` | ECO 2: the RTL patch, the spare cells' connection table and the make include |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
