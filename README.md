# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of four 256x128 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7 with ten SRAM macros, clocked at 1.2 GHz or 1.1 GHz (`core_clk`, one layout for both
grades) and 400 MHz (`fab_clk`), with 52,479 synthesized cells in release 2.0 (83,765 placed cells with scan, taps,
clock trees and repair). The processor carries six instances, one per PUSCH pipeline.

![Routed layout of release 2.0 (run release-2.0)](runs/release-2.0.png)

**Status: Release 2.0, SIGNOFF PASS under the release bars in both grades.** Release 2.0 is the block's 1.2 GHz grade:
one layout, in release 1.1's outline and with its pins in the same places and order, signed off against the 1.2 GHz
limits (`signoff/pusch_drm_1200mhz.toml`, `core_clk` at 0.833 ns) and against the unchanged 1.1 GHz limits
(`signoff/pusch_drm.toml`, 0.909 ns). Its function is release 1.1's, with the CB_LONG change of ECO 1 now part of the
sources. The port budgets stay at 365 and 455 ps, so every LLR pin now meets a flip-flop, and the core paths that came
close at 833 ps were changed at their cause (specification, section The 1.2 GHz grade). The release run from a clean
checkout of commit c0e8a16 (run release-2.0, `make signoff SIGNOFF_FLAGS=--release`) rebuilt the layout to the final
DEF of the working build (sha256 e5e49a14) and ended in SIGNOFF PASS for `signoff/pusch_drm_1200mhz.toml` and for
`signoff/pusch_drm.toml` (30 checks each, with ten faults and the record), with nothing pending; the grade's testbench
passed at both periods, every one of the project's own reports passed, and the abstract equals release 1.1's. Under
repetition every descriptor that the block accepts runs above the required 6 LLRs a cycle, because the push rules
refuse buffers with fewer than 128 non-filler positions, which no codeblock of the standard has (specification,
sections Buffers of the standard and Short buffers and the push floor).

| target (requirements, section Targets) | limit | 1.2 GHz grade | 1.1 GHz grade | release 1.1 | source |
|---|---|---|---|---|---|
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +37.2 ps | +113.2 ps | +33.4 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +9.4 ps (FF) | +9.4 ps (FF) | +11.2 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 332.6 ps | the same layout | 321.4 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 60.3 ps | the same layout | 32.9 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 92.6% core_clk, 95.9% fab_clk | the same layout | 94.8%, 98.1% | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.9 ps | the same layout | 45.7 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 74.5 ps | the same layout | 78.4 ps | own slew report |
| SLVT share of instances | <= 32% | 7.4% | the same layout | 6.6% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 2.02%, 2.29% | 1.86%, 2.10% | 1.86%, 2.10% | sign-off ir (estimate: typical-only SRAM views) |
| workload power at TT | none | 102.29 mW | 93.94 mW | 93.91 mW | sign-off power |
| die area (release 1.1's outline) | <= 39,574 um2 | 39,574 um2 | 39,574 um2 | 39,574 um2 | sign-off goals |
| outline and pins against release 1.1 | equal | equal | equal | | `make lef-compare` |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 7.75 | 7.75 | 7.75 | bench run test=workload |

The figures of both grades come from the release run release-2.0 (runs/release-2.0.rst), on the final DEF with sha256 e5e49a14; the clock, slew and threshold
figures are the project's own reports on that layout, which is the same for both grades. Release 1.1's column is
its release run (run release-1.1). `make handoff` builds the views of release 2.0 into `build/flow/final` (GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF per corner, and SDC for `func` at 833 ps, `func_1100mhz` at 909 ps and
`shift`), and `make clock-report` its trunk report. The integration notes (`doc/integration.rst`) describe them,
with the port figures against release 1.1.

## What is open or estimated

- The sign-off's DRC deck ran on 84 of the die's 420 windows, and the SRAMs have typical views only, so timing
  through them, power and the drop are estimates.
- At 1.2 GHz the block takes 2.29% of the 3% drop on VSS, which leaves the parent 0.71% (0.90% at 1.1 GHz). The grid
  is release 1.1's. The drop map (run grade-04) puts the worst tile at the lower FIFO macro (16.0 mV against at most
  11.2 mV elsewhere), so a stronger grid over the two FIFO macros is a cheap gain that release 2.0 did not take.
- The clock tree's skew rose from 32.9 ps in release 1.1 to 60.3 ps and its insertion delay from 321.4 to 332.6 ps,
  within the 80 and 350 ps limits; the cause was not analysed (run grade-04).
- The minimum reset of 40 ns is 48 core cycles at exactly 1.2 GHz and 44 at 1.1 GHz, which at the constrained
  periods of 833 and 909 ps fall 20 and 4 ps short of 40 ns. The grade's testbench holds the resets for those counts.
- The sign-off's mutant check simulates the flattened RTL, and in that simulation a cone that reads `core_rst_n`
  together with registers alone was not evaluated again after the locked testbench changed the pin, so the
  no-mutant runs failed on a first version of the input FIFO's ready register. The released RTL's ready register
  also reads `llr_in_valid` (it counts the beat taken in each cycle), and all its runs pass; a register of that kind
  added later may meet the same effect.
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
| `make ci` | the landing checks (run by `.ci/run`): model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the 1.2 GHz grade's configuration, the grade's testbench at 0.833 and 0.909 ns (`make grade-bench`), the locked bench at 0.909 ns in the 1.1 GHz configuration, synthesis to detailed placement at 0.833 ns with the plan and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make lef-compare` | the final LEF abstract against release 1.1's (outline and every pin), which `make release11-lef` rebuilds from commit ac73a43 |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X, view check |
| `make grade-bench` | the grade's testbench (exact port figures, resets at their minimum length) at 0.833 and 0.909 ns |
| `make signoff` | rebuilds the layout from a clean checkout, runs the whole sign-off of both grades' configurations on it, the grade's testbench, the own reports and the LEF comparison |
| `make count-units` | the cell count of each unit at both gather depths |
| `make rep-sweep`, `make rep-search` | the repetition throughput sweep from the push floor, and a local search for slower codeblocks |

The test command is `make ci`.

Releases 1.0 and 1.1 are rebuilt from commit ac73a43 (`git checkout ac73a43`, then `make signoff`), whose flow
builds release 1.0 and joins ECO 1 to it, and whose own copy of the limits of that time is what their sign-off
compares. The head builds the layout of release 2.0 only.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models (locked) |
| `tests/bench/` | the grade's testbench: exact port figures and resets at their minimum length |
| `model/` | bit-exact reference model in Python (`python3 -m model.selftest`) |
| `tests/cases/` | vectors generated by the model, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the layout flow in Tcl stages under make, with Python for outline, macros and pins |
| `scripts/` | the own checks and reports |
| `tools/` | everything that names the tools, their versions and which tool runs each step |
| `signoff/` | sign-off configurations of the 1.2 GHz grade (`pusch_drm_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm.toml`, with `design_1100mhz.json`), locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
