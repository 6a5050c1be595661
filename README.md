# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of four 256x128 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7 with ten SRAM macros, clocked at 1.2 GHz or 1.1 GHz (`core_clk`, one layout for both
grades) and 400 MHz (`fab_clk`), with 51,399 synthesized cells in release 3.0 (84,763 placed cells with scan, 587
spare cells, taps, clock trees and repair) in a die of 261.36 x 132.84 um. The processor carries six instances, one
per PUSCH pipeline.

![Routed layout of release 3.0 (run release-3.0)](runs/release-3.0.png)

**Status: Release 3.0, SIGNOFF PASS under the release bars in both grades.** Release 3.0 is the compact derivative of release 2.2: release 2.2's function exactly (ECO 2's
busy hold folded into `rtl/ahb_regs.sv` and proven equal to release 2.2's patched copy by `make fold-equiv`) in a new
base-layer layout of 34,719 um2 instead of 39,574 um2, with the same pins by side, layer and order, the same clocks,
modes and 16 scan chains, and both grades on one layout (specification, section Release 3.0). The outline was sized
once at 59% from the floorplan trial fp-01 and fixed in `flow/outline.tcl`; the floorplan keeps the units in planned
regions, each held to 70% density after the flow. The layout is signed off against the 1.2 GHz limits
(`signoff/pusch_drm_compact_1200mhz.toml`, `core_clk` at 0.833 ns) and the 1.1 GHz limits
(`signoff/pusch_drm_compact.toml`, 0.909 ns), both with the outline goal of at most 35,000 um2. The release run from a clean checkout of
commit 60f5523 (run release-3.0, `make signoff SIGNOFF_FLAGS=--release`, 62 minutes) rebuilt the final DEF of
the working build (sha256 dad0e91c) and ended in SIGNOFF PASS for both configurations (30 checks each, 19 faults and
the record), with nothing pending; the grade's testbench and its delayed variant passed at both periods, every one of
the project's own reports and the region report passed, release 2.2 was rebuilt from commit fd85ba4 with both final
DEFs as released, and the abstract's pins equal release 2.2's by name, side, layer and order. Under repetition every
descriptor that the block accepts runs above the required 6 LLRs a cycle, because the push rules refuse buffers with
fewer than 128 non-filler positions, which no codeblock of the standard has (specification, sections Buffers of the
standard and Short buffers and the push floor).

| target (requirements, section Targets) | limit | 1.2 GHz grade | 1.1 GHz grade | release 2.2 (1.2 / 1.1 GHz) | source |
|---|---|---|---|---|---|
| die area | <= 35,000 um2 | 34,719 um2 | 34,719 um2 | 39,574 um2 | sign-off goals |
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +44.6 ps | +120.6 ps | +37.8 / +113.8 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +9.96 ps (FF) | +9.96 ps (FF) | +8.39 / +8.39 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 308.3 ps | the same layout | 313.9 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 33.0 ps | the same layout | 33.6 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 95.1% core_clk, 98.4% fab_clk | the same layout | 94.8%, 98.5% | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.6 ps | the same layout | 45.5 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 73.1 ps | the same layout | 73.3 ps | own slew report |
| SLVT share of instances | <= 32% | 7.9% | the same layout | 7.7% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 1.85%, 1.53% | 1.70%, 1.40% | 1.45%, 1.51% / 1.33%, 1.38% | sign-off ir (estimate: typical-only SRAM views) |
| workload power at TT | none | 102.43 mW | 94.05 mW | 102.89 / 94.47 mW | sign-off power |
| density of each floorplan region after the flow | <= 70% | 52.2 to 63.9% | the same layout | | `make region-report` |
| pins against release 2.2 (name, side, layer, order) | equal | equal | equal | | `make pin-compare` |
| spare cells | about 1% | 587 in 51 groups (1.14%) | the same layout | 552 in 48 groups | `make checks` |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 7.75 | 7.75 | 7.75 | bench run test=workload |

The figures of both grades come from the whole sign-off runs on the working build (run compact-01), whose final DEF
the release run release-3.0 rebuilt byte for byte from a clean checkout (runs/release-3.0.rst); the clock, slew and
threshold figures are the project's own reports on that layout, which is the same for both grades. Release 2.2's
column is its release run (run release-2.2). `make handoff` builds the views into `build/flow/final` (GDS, LEF
abstract, Liberty at SS and FF, netlist, SPEF per corner, and SDC for `func` at 833 ps, `func_1100mhz` at 909 ps and
`shift`). The integration notes (`doc/integration.rst`) describe them, with every difference from release 2.2 at the
block's boundary.

## What is open or estimated

- The sign-off's DRC deck runs on 76 of the die's 378 windows; two more draws with other seeds on the layout are
  recorded in runs/release-3.0.rst. The SRAMs have typical views only, so timing through them, power and the drop
  are estimates.
- The static drop at 1.2 GHz (1.85% on VDD, at the lower FIFO macro's clock buffer) is within the 3% limit but above
  release 2.2's 1.45%; the FIFO macros sit 4.5 um lower against the M8 mesh in the new outline, and the cause was
  not traced further. A parent's share of the 3% falls accordingly (integration notes, section Power).
- The decoder outputs keep 55.7 ps of setup at SS against release 2.2's 87.1 ps: the `llr_out_valid` register lies
  farther from its pin in the new layout. The `fab_clk` insertion rose from 123.9 to 145.7 ps, since the fabric's
  registers now spread north of the south strip beside the FIFO macros. Both are within their limits and given in the
  views.
- Wire length rose 2.9% against release 2.2 (596,654 against 579,795 um) in a die 12.3% smaller, against the plan's
  expectation that it would fall.
- Busy's order against the last events does not hold across the resets: a codeblock whose last word was taken in the
  10 ns before a core reset can show CB_DONE as late as the edge at which busy falls, and work that ends in the last
  11 ns or so of a fabric reset shows CB_DONE after the reset with busy low (interface description, section Events).
- The sign-off's extra bench builds the grade's testbench without its inside view, so there `busy_short` and
  `busy_dropped` check only the ports, where they would pass on release 2.1's RTL; the full checks run in
  `make grade-bench` and `make grade-bench-delay`, which `make signoff` and the landing checks call.
- The crossing fixes' and the busy hold's margins against the crossing bound and the skew limit rest on the
  specification's inequalities; the delayed variant of the grade's testbench exercises them with one delay per
  crossing, not with the layout's delays, and no gate-level simulation with delays was run.
- The minimum reset of 40 ns is 48 core cycles at exactly 1.2 GHz and 44 at 1.1 GHz, which at the constrained
  periods of 833 and 909 ps fall 20 and 4 ps short of 40 ns. The grade's testbench holds the resets for those counts.
- Four mutants survive (5, 17, 28, 106, as in releases 2.1 and 2.2), each argued in runs/mutants.rst.
- The sign-off's mutant check simulates the flattened RTL, and in that simulation a cone that reads `core_rst_n`
  together with registers alone was not evaluated again after the locked testbench changed the pin (release 2.0's
  record); a register of that kind added later may meet the same effect.
- The project's own equivalence check (`make equiv`) proves the placed netlist. On routed netlists it is
  inconclusive at the clock gates' copies (release 1.1's record), so the routed netlists rest on the sign-off's equiv
  and rtl checks. `make fold-equiv` proves the changed unit alone before the whole design, because on the whole
  design a one-stage change of the hold gave no answer within 12 minutes.
- The block holds circular buffers of up to 12,672 positions, as the requirements set them. Some codeblocks of the
  standard have longer buffers, and the push rules refuse them (specification, section Buffers of the standard).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` (which also says which tool runs each step), OpenROAD, Verilator, Python 3 and GNU
make.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`, about 9.5 minutes on an idle machine (commit 40c020b), in two groups side by side): model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the 1.2 GHz configuration and `--only lock,design,bench` on the 1.1 GHz one, the grade's testbench at 0.833 and 0.909 ns and its variant with delayed synchronizers, the fold's equivalence with release 2.2, synthesis to detailed placement at 0.833 ns in the new outline with the plan, region and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make checks` | the plan check (outline, die area, macros, pins, chains, spare cells and their reach per clock, regions) and the placed-design check |
| `make region-report` | density of every floorplan region and channel, and each unit's registers in its planned regions, on the global-route and final DEFs |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X, view check, port offsets of the hand-off SDC (`make port-offset`) |
| `make grade-bench` | the grade's testbench (exact port figures, resets at their minimum length, the crossing rules at every `fab_clk` phase, busy over the last events) at 0.833 and 0.909 ns |
| `make grade-bench-delay` | the crossing and busy runs of the grade's testbench with the synchronizers' late sides delayed by one core period plus 160 ps |
| `make fold-equiv` | the folded sources proven equal to release 2.2's patched copy of commit fd85ba4 |
| `make release22-rebuild` | release 2.2 rebuilt from commit fd85ba4 in `build/release22` (release 2.1's flow, then ECO 2), both final DEFs checked against their released hashes, and its abstract |
| `make pin-compare` | the abstract's pins against release 2.2's by name, side, layer and order |
| `make spare-grid` | writes the spare cells' table `flow/spares.csv` from the floorplan |
| `make units-picture`, `make global-route-picture` | pictures of the global-route layout, the registers coloured by unit or as drawn |
| `make signoff` | the layout and its views, the whole sign-off of both configurations, both grade testbenches, the own reports, the region report, the rebuild of release 2.2 and the pin comparison |
| `make count-units` | the cell count of each unit at both gather depths |
| `make rep-sweep`, `make rep-search` | the repetition throughput sweep from the push floor, and a local search for slower codeblocks |

The test command is `make ci`.

Releases 1.0 and 1.1 are rebuilt from commit ac73a43 (`git checkout ac73a43`, then `make signoff`), release 2.0 from
commit 1335211, and releases 2.1 and 2.2 from commit fd85ba4, each by its own flow and against its own copy of the
limits of that time. `make release22-rebuild` does the last from the head without a sign-off run.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models (locked) |
| `tests/bench/` | the grade's testbench: exact port figures, resets at their minimum length, the crossing rules, busy over the last events, and a bench copy of the synchronizer with a delay |
| `tests/faults/` | the deliberate faults that the sign-off plants to see each check fail |
| `model/` | bit-exact reference model in Python (`python3 -m model.selftest`) |
| `tests/cases/` | vectors generated by the model, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the layout flow in Tcl stages under make, with Python for outline, macros, pins and spare cells |
| `scripts/` | the own checks and reports |
| `tools/` | everything that names the tools, their versions and which tool runs each step |
| `signoff/` | sign-off configurations of release 3.0 in the 1.2 GHz grade (`pusch_drm_compact_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm_compact.toml`, with `design_1100mhz.json`), and the locked limits of releases 2.x and 3.0 |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
