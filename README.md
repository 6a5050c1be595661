# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of four 256x128 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7 with ten SRAM macros, clocked at 1.2 GHz or 1.1 GHz (`core_clk`, one layout for both
grades) and 400 MHz (`fab_clk`), with 52,071 synthesized cells in release 2.1 (84,498 placed cells with scan, 552
spare cells, taps, clock trees and repair). The processor carries six instances, one per PUSCH pipeline.

![Routed layout of release 2.1 (run release-2.1)](runs/release-2.1.png)

**Status: Release 2.1, SIGNOFF PASS under the release bars in both grades.** Release 2.1 is release 2.0's function
with three faults at the clock-domain crossings fixed (busy over the pop, CB_COUNT at a core reset, events at the end
of a fabric reset), spare cells in its base layers for metal-only ECOs, and release 2.0's clock and grid findings
fixed at their cause, in release 2.0's outline, pins, pin order, macros, regions, trunk plan and 16 chains. One layout
is signed off against the 1.2 GHz limits (`signoff/pusch_drm_1200mhz.toml`, `core_clk` at 0.833 ns) and against the
1.1 GHz limits (`signoff/pusch_drm.toml`, 0.909 ns). The release run from a clean checkout of commit 1d88083 (run
release-2.1, `make signoff SIGNOFF_FLAGS=--release`) rebuilt the layout to the final DEF of the working build (sha256
dd45b34e) and ended in SIGNOFF PASS for `signoff/pusch_drm_1200mhz.toml` and for `signoff/pusch_drm.toml` (30 checks
each, with 15 faults and the record), with nothing pending; the grade's testbench and its delayed variant passed at
both periods, every one of the project's own reports passed, and the abstract equals release 1.1's and so release
2.0's. Under repetition every descriptor that the block accepts runs above the required 6 LLRs a cycle, because the
push rules refuse buffers with fewer than 128 non-filler positions, which no codeblock of the standard has
(specification, sections Buffers of the standard and Short buffers and the push floor).

| target (requirements, section Targets) | limit | 1.2 GHz grade | 1.1 GHz grade | release 2.0 (1.2 / 1.1 GHz) | source |
|---|---|---|---|---|---|
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +37.8 ps | +113.8 ps | +37.2 / +113.2 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +8.3 ps (FF) | +8.3 ps (FF) | +9.4 / +9.4 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 313.9 ps | the same layout | 332.6 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 33.6 ps | the same layout | 60.3 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 94.8% core_clk, 98.5% fab_clk | the same layout | 92.6%, 95.9% | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.5 ps | the same layout | 45.9 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 73.3 ps | the same layout | 74.5 ps | own slew report |
| SLVT share of instances | <= 32% | 7.7% | the same layout | 7.4% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 1.45%, 1.51% | 1.33%, 1.38% | 2.02%, 2.29% / 1.86%, 2.10% | sign-off ir (estimate: typical-only SRAM views) |
| workload power at TT | none | 102.89 mW | 94.47 mW | 102.29 / 93.94 mW | sign-off power |
| die area (release 1.1's outline) | <= 39,574 um2 | 39,574 um2 | 39,574 um2 | 39,574 um2 | sign-off goals |
| outline and pins against release 1.1 and 2.0 | equal | equal | equal | | `make lef-compare` |
| spare cells | about 1% | 552 in 48 groups (1.06%) | the same layout | none | plan check |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 7.75 | 7.75 | 7.75 | bench run test=workload |

The figures of both grades come from the whole sign-off runs on the working build (run base-01, final DEF sha256
dd45b34e), which the release run release-2.1 rebuilt from a clean checkout (runs/release-2.1.rst); the clock, slew and
threshold figures are the project's own reports on that layout, which is the same for both grades. Release 2.0's
column is its release run (run release-2.0). `make handoff` builds the views of release 2.1 into `build/flow/final`
(GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF per corner, and SDC for `func` at 833 ps, `func_1100mhz` at
909 ps and `shift`), and `make clock-report` its trunk report. The integration notes (`doc/integration.rst`) describe
them, with every difference at the ports and registers from release 2.0.

## What is open or estimated

- The sign-off's DRC deck ran on 84 of the die's 420 windows, and the SRAMs have typical views only, so timing
  through them, power and the drop are estimates.
- Hold at FF is 1.1 ps below release 2.0's (+8.3 against +9.4 ps). The worst hold is the same kind of path, an
  AHB-Lite write data input into a staging register, which the hold repair behind the tree fixes up to its margin;
  the placement differs with the spare cells and the new grid stacks, and repair stopped at a different point (run
  base-01).
- Global routing ended with 9 gcell edges over the adjusted capacity by 9 tracks, all with free tracks (release 2.0:
  2 on 2); detailed routing finished with no violation, and the routing check passed.
- The minimum reset of 40 ns is 48 core cycles at exactly 1.2 GHz and 44 at 1.1 GHz, which at the constrained
  periods of 833 and 909 ps fall 20 and 4 ps short of 40 ns. The grade's testbench holds the resets for those counts.
- The crossing fixes' margins against the crossing bound and the skew limit rest on the specification's inequalities;
  the delayed variant of the grade's testbench (`make grade-bench-delay`) exercises them with one delay per crossing,
  not with a layout's delays, and no gate-level simulation with delays was run.
- Spare flip-flops are spread over the chains by the stitch's order of location, from 0 to 14 a `core_clk` chain and
  12 and 0 in the two `fab_clk` chains; the chains' lengths stay balanced.
- The sign-off's mutant check simulates the flattened RTL, and in that simulation a cone that reads `core_rst_n`
  together with registers alone was not evaluated again after the locked testbench changed the pin (release 2.0's
  record); a register of that kind added later may meet the same effect.
- The project's own equivalence check (`make equiv`) proves the placed netlist. On routed netlists it is
  inconclusive at the clock gates' copies (release 1.1's record), so the routed netlist rests on the sign-off's equiv
  and rtl checks, which passed in both grades.
- The block holds circular buffers of up to 12,672 positions, as the requirements set them. Some codeblocks of the
  standard have longer buffers, and the push rules refuse them (specification, section Buffers of the standard).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` (which also says which tool runs each step), OpenROAD, Verilator, Python 3 and GNU
make.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`): model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the 1.2 GHz grade's configuration, the grade's testbench at 0.833 and 0.909 ns (`make grade-bench`) and its variant with delayed synchronizers (`make grade-bench-delay`), the locked bench at 0.909 ns in the 1.1 GHz configuration, synthesis to detailed placement at 0.833 ns with the plan and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make lef-compare` | the final LEF abstract against release 1.1's (outline and every pin), which `make release11-lef` rebuilds from commit ac73a43 |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X, view check, port offsets of the hand-off SDC (`make port-offset`) |
| `make grade-bench` | the grade's testbench (exact port figures, resets at their minimum length, the crossing rules at every `fab_clk` phase) at 0.833 and 0.909 ns |
| `make grade-bench-delay` | the crossing runs of the grade's testbench with the core's busy and reset copy delayed by one core period plus 160 ps at their synchronizers |
| `make spare-grid` | writes the spare cells' table `flow/spares.csv` from the floorplan |
| `make signoff` | rebuilds the layout from a clean checkout, runs the whole sign-off of both grades' configurations on it, the grade's testbench and its delayed variant, the own reports and the LEF comparison |
| `make count-units` | the cell count of each unit at both gather depths |
| `make rep-sweep`, `make rep-search` | the repetition throughput sweep from the push floor, and a local search for slower codeblocks |

The test command is `make ci`.

Releases 1.0 and 1.1 are rebuilt from commit ac73a43 (`git checkout ac73a43`, then `make signoff`), whose flow
builds release 1.0 and joins ECO 1 to it, and whose own copy of the limits of that time is what their sign-off
compares. Release 2.0 is rebuilt the same way from commit 1335211, and the head builds the layout of release 2.1 only.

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
| `signoff/` | sign-off configurations of the 1.2 GHz grade (`pusch_drm_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm.toml`, with `design_1100mhz.json`), locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
