# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of four 256x128 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7 with ten SRAM macros, clocked at 1.2 GHz or 1.1 GHz (`core_clk`, one layout for both
grades) and 400 MHz (`fab_clk`), with 48,668 synthesized cells in release 3.1 (81,066 placed cells with scan, 587
spare cells, taps, clock trees and repair) in a die of 261.36 x 132.84 um. The processor carries six instances, one
per PUSCH pipeline.

![Routed layout of release 3.1 (layout lp-02)](runs/release-3.1.png)

**Status: Release 3.1, SIGNOFF PASS under the release bars in both grades.** Release 3.1 is the low-power derivative of release 3.0: release
3.0's function at every port in every cycle, outline, pins, regions, macro places, grid, spare grid and scan plan,
with 33 more clock gates on register groups that the workload enables seldom and a leaf clock level of smaller
buffers (specification, section Release 3.1). Its goal is on the standard cells' power on the locked workload at TT
(the sign-off's whole power less its macro part): at most 24.5 mW at 1.2 GHz and 22.5 mW at 1.1 GHz, against release
3.0's 28.20 and 25.93 mW. The layout (lp-02, the working build) reads 22.65 and 20.81 mW. The configurations are
`signoff/pusch_drm_lowpower_1200mhz.toml` (`core_clk` at 0.833 ns) and `signoff/pusch_drm_lowpower.toml` (0.909 ns),
each including its locked limits. Both gave SIGNOFF PASS with `--record` on the working build (29 checks each, 14
faults each outside a release, mutants 28 of 30 and 18 of 20), with the grade's testbench and its delayed variant, every
own report, the region report, the power report, the port trace comparison with release 3.0 and the pin comparison
with release 3.0's abstract passing. The release run from a clean checkout of commit 4a4aac0 (run release-3.1,
`make signoff SIGNOFF_FLAGS=--release`, 74 minutes) rebuilt the working build's final DEF (sha256 7162b59a) and
ended in SIGNOFF PASS for both configurations (30 checks each, 20 faults and the record), with nothing pending,
release 3.0 rebuilt from commit 4ba549e to its released DEF, and every step above passing (runs/release-3.1.rst). Under
repetition every descriptor that the block accepts runs above the required 6 LLRs a cycle, because the push rules
refuse buffers with fewer than 128 non-filler positions (specification, sections Buffers of the standard and Short
buffers and the push floor).

| target (requirements, section Targets) | limit | 1.2 GHz grade | 1.1 GHz grade | release 3.0 (1.2 / 1.1 GHz) | source |
|---|---|---|---|---|---|
| standard-cell power on the workload at TT | <= 24.5 / 22.5 mW | 22.65 mW | 20.81 mW | 28.20 / 25.93 mW | sign-off goals |
| whole power, of which macros | none | 96.87 mW, 74.22 mW | 88.92 mW, 68.11 mW | 102.43 / 94.05 mW, 74.23 / 68.12 mW | sign-off power (estimate: typical-only SRAM views) |
| die area | <= 35,000 um2 | 34,719 um2 | 34,719 um2 | 34,719 um2 | sign-off goals |
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +37.5 ps | +113.5 ps | +44.6 / +120.6 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +10.46 ps (FF) | +10.46 ps (FF) | +9.96 / +9.96 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 325.7 ps | the same layout | 308.3 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 28.7 ps | the same layout | 33.0 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 92.0% core_clk, 95.1% fab_clk | the same layout | 95.1%, 98.4% | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.3 ps | the same layout | 45.6 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 78.4 ps | the same layout | 73.1 ps | own slew report |
| SLVT share of instances | <= 32% | 9.4% | the same layout | 7.9% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 1.74%, 1.44% | 1.60%, 1.32% | 1.85%, 1.53% / 1.70%, 1.40% | sign-off ir (estimate: typical-only SRAM views) |
| density of each floorplan region after the flow | <= 70% | 52.6 to 63.5% | the same layout | 52.2 to 63.9% | `make region-report` |
| pins against release 3.0 (name, side, layer, order) | equal | equal | equal | | `make pin-compare` |
| ports against release 3.0, every edge of 42 runs | equal | equal | equal | | `make trace-compare` |
| spare cells | about 1% | 587 in 51 groups (1.14%) | the same layout | 587 in 51 groups | `make checks` |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 7.75 | 7.75 | 7.75 | bench run test=workload |

The figures of both grades come from the whole sign-off runs with `--record` on the working build (commit b9b0289 holds
their rows in runs/signoff.csv); the clock, slew and threshold figures are the project's own reports on that layout,
which is the same for both grades. Release 3.0's column is its release run (run release-3.0). `make handoff` builds
the views into `build/flow/final` (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF per corner, and SDC for
`func` at 833 ps, `func_1100mhz` at 909 ps and `shift`). The integration notes (`doc/integration.rst`) describe them,
with every difference from release 3.0 at the block's boundary and the power of both grades with the macro part
apart, since the Liberty views carry no power.

## What is open or estimated

- The sign-off's DRC deck runs on 76 of the die's 378 windows; two more draws with other seeds on the layout are
  recorded in runs/release-3.1.rst. The SRAMs have typical views only, so timing through them, power and the drop
  are estimates.
- The whole design is not proven equal to release 3.0 by the equivalence tool: the five changed units are, both
  ways (`make release30-equiv`), and the ports are compared cycle for cycle on 42 runs (`make trace-compare`). Once
  four register groups became registers per entry, the whole-design search found no relation in 12 and 15 minutes.
- The data slew at SS is 78.4 ps against the limit of 80 ps (release 3.0: 73.1 ps), and the `core_clk` insertion
  325.7 ps against 350 ps (release 3.0: 308.3 ps); both are within their limits and not improved further.
- The decoder outputs' `llr_out_valid` register still lies far from its pin; the drain is unchanged in release 3.1,
  so it has no port copy (design review, W2).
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
- Four mutants survive (17, 28, 92, 107), each argued in runs/mutants.rst.
- The sign-off's mutant check simulates the flattened RTL, and in that simulation a cone that reads `core_rst_n`
  together with registers alone was not evaluated again after the locked testbench changed the pin (release 2.0's
  record); a register of that kind added later may meet the same effect.
- The project's own equivalence check (`make equiv`) proves the placed netlist. On routed netlists it is
  inconclusive at the clock gates' copies (release 1.1's record), so the routed netlists rest on the sign-off's equiv
  and rtl checks.
- The scan chains' test patterns of earlier releases do not fit the new chains, and no new patterns were generated.
- The block holds circular buffers of up to 12,672 positions, as the requirements set them. Some codeblocks of the
  standard have longer buffers, and the push rules refuse them (specification, section Buffers of the standard).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` (which also says which tool runs each step), OpenROAD, Verilator, Python 3 and GNU
make.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`, in two groups side by side): model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the 1.2 GHz configuration and `--only lock,design,bench` on the 1.1 GHz one, the grade's testbench at 0.833 and 0.909 ns and its variant with delayed synchronizers, the changed units' proof against release 3.0, the port traces against release 3.0, synthesis to detailed placement at 0.833 ns with the plan, region and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make checks` | the plan check (outline, die area, macros, pins, chains, spare cells and their reach per clock, regions) and the placed-design check |
| `make region-report` | density of every floorplan region and channel, and each unit's registers in its planned regions, on the global-route and final DEFs |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X, view check, port offsets of the hand-off SDC (`make port-offset`) |
| `make grade-bench` | the grade's testbench (exact port figures, resets at their minimum length, the crossing rules at every `fab_clk` phase, busy over the last events) at 0.833 and 0.909 ns |
| `make grade-bench-delay` | the crossing and busy runs of the grade's testbench with the synchronizers' late sides delayed by one core period plus 160 ps |
| `make power-report` | power of a layout (`POWER_LAYOUT`, placed, clock tree or final) on the workload at TT by group and by unit, from a simulation of its own netlist |
| `make release30-equiv` | the five changed units proven equal to release 3.0's sources of commit 4ba549e, both ways |
| `make trace-compare` | every port at every clock edge of the workload and the grade's testbench at both periods, against release 3.0's sources |
| `make release30-rebuild` | release 3.0 rebuilt from commit 4ba549e in `build/release30`, its final DEF checked against the released hash, and its abstract |
| `make release22-rebuild` | release 2.2 rebuilt from commit fd85ba4 in `build/release22` (release 2.1's flow, then ECO 2), both final DEFs checked against their released hashes, and its abstract |
| `make pin-compare` | the abstract's pins against release 3.0's by name, side, layer and order |
| `make spare-grid` | writes the spare cells' table `flow/spares.csv` from the floorplan |
| `make units-picture`, `make global-route-picture` | pictures of the global-route layout, the registers coloured by unit or as drawn |
| `make signoff` | the layout and its views, the rebuild of release 3.0, the whole sign-off of both configurations, both grade testbenches, the own reports, the region report, the power report, the trace comparison and the pin comparison |
| `make count-units` | the cell count of each unit at both gather depths |
| `make rep-sweep`, `make rep-search` | the repetition throughput sweep from the push floor, and a local search for slower codeblocks |

The test command is `make ci`.

Releases 1.0 and 1.1 are rebuilt from commit ac73a43 (`git checkout ac73a43`, then `make signoff`), release 2.0 from
commit 1335211, releases 2.1 and 2.2 from commit fd85ba4 and release 3.0 from commit 4ba549e, each by its own flow
and against its own copy of the limits of that time. `make release22-rebuild` and `make release30-rebuild` rebuild
releases 2.2 and 3.0 from the head without a sign-off run.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models (locked) |
| `tests/bench/` | the grade's testbench: exact port figures, resets at their minimum length, the crossing rules, busy over the last events, and a bench copy of the synchronizer with a delay |
| `tests/trace/` | the port trace comparison with release 3.0: probe, comparison script and its make include |
| `tests/faults/` | the deliberate faults that the sign-off plants to see each check fail |
| `model/` | bit-exact reference model in Python (`python3 -m model.selftest`) |
| `tests/cases/` | vectors generated by the model, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the layout flow in Tcl stages under make, with Python for outline, macros, pins and spare cells |
| `scripts/` | the own checks and reports |
| `tools/` | everything that names the tools, their versions and which tool runs each step |
| `signoff/` | sign-off configurations of release 3.1 in the 1.2 GHz grade (`pusch_drm_lowpower_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm_lowpower.toml`, with `design_1100mhz.json`), and the locked limits of releases 2.x, 3.0 and 3.1 |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
