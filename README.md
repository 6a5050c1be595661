# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of two 256x256 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7 with six SRAM macros, clocked at 1.2 GHz or 1.1 GHz (`core_clk`, one layout for both
grades) and 400 MHz (`fab_clk`), with 53,558 synthesized cells in release 4.0 (88,082 placed cells with scan, 564
spare cells, taps, clock trees and repair) in a die of 261.36 x 132.84 um. The processor carries six instances, one
per PUSCH pipeline.

![Routed layout of release 4.0 (layout wide-03)](runs/release-4.0.png)

**Status: Release 4.0, SIGNOFF PASS under the release bars in both grades.** Release 4.0 is the wide-bank derivative of release 3.1: release 3.1's values in the same order at
every port, outline, pins (the LEF abstract is release 3.1's file), clocks, modes and FIFO macros, with four
`fakeram7_256x256` banks (two a set, 32-LLR bank words) in place of eight `fakeram_256x128`, so that the chip tests
and repairs six SRAM instances a block instead of ten (specification, section Release 4.0). It leaves the
requirements' memory set on purpose; release 3.1 stays the release with four 256x128 banks a set. Its limits are
release 3.1's except the macro power, which takes 7.64 and 7.0 mW a bank at 1.2 and 1.1 GHz (an estimate, twice the
256x128 bank's figure). The configurations are `signoff/pusch_drm_wide_1200mhz.toml` (`core_clk` at 0.833 ns) and
`signoff/pusch_drm_wide.toml` (0.909 ns), each including its locked limits. Both gave SIGNOFF PASS with `--record` on the working build (layout wide-03, final DEF sha256 5fefeaea; 29 checks each, 14 faults each outside a release, mutants 28 of 30 and 18 of 20), with release 3.1 rebuilt from commit af6e07b to its released DEF, the grade's testbench (40 of 40) and its delayed variant (14 of 14), every own report, the region report, the power report, the comparison of the decoder output's transfers with release 3.1's (64 of 64 runs equal) and the pin comparison with release 3.1's abstract passing. The release run from a clean checkout of commit ad57394 (run release-4.0, `make signoff SIGNOFF_FLAGS=--release`, 69 minutes) rebuilt the working build's final DEF, GDS, netlist and abstract byte for byte and ended in SIGNOFF PASS for both configurations (30 checks each, 20 faults and the record), with nothing pending, release 3.1 rebuilt from commit af6e07b to its released DEF, and every step above passing (runs/release-4.0.rst). Under repetition every descriptor that the block accepts runs above the required 6 LLRs a cycle as far as the sweep and the search found (slowest 6.29), because the push rules refuse buffers with fewer than 128 non-filler positions (specification, sections Short buffers and the push floor, and Release 4.0).

| target (requirements, section Targets) | limit | 1.2 GHz grade | 1.1 GHz grade | release 3.1 (1.2 / 1.1 GHz) | source |
|---|---|---|---|---|---|
| standard-cell power on the workload at TT | <= 24.5 / 22.5 mW | 23.50 mW | 21.64 mW | 22.65 / 20.81 mW | sign-off goals |
| whole power, of which macros | none | 84.38 mW, 60.88 mW | 77.49 mW, 55.85 mW | 96.87 / 88.92 mW, 74.22 / 68.11 mW | sign-off power (estimate: typical-only SRAM views, configured bank power) |
| die area | <= 35,000 um2 | 34,719 um2 | 34,719 um2 | 34,719 um2 | sign-off goals |
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +35.8 ps | +111.8 ps | +37.5 / +113.5 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +10.37 ps (FF) | +10.37 ps (FF) | +10.46 / +10.46 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 326.7 ps | the same layout | 325.7 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 32.3 ps | the same layout | 28.7 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 94.2% core_clk, 95.0% fab_clk | the same layout | 92.0%, 95.1% | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.3 ps | the same layout | 45.3 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 69.6 ps | the same layout | 78.4 ps | own slew report |
| SLVT share of instances | <= 32% | 9.2% | the same layout | 9.4% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 1.76%, 1.25% | 1.62%, 1.15% | 1.74%, 1.44% / 1.60%, 1.32% | sign-off ir (estimate: typical-only SRAM views) |
| density of each floorplan region after the flow | <= 70% | 59.6 to 64.6% | the same layout | 52.6 to 63.5% | `make region-report` |
| pins against release 3.1 (name, side, layer, order) | equal | equal (the same LEF file) | equal | | `make pin-compare` |
| decoder output transfers against release 3.1, 64 runs | equal | equal | equal | | `make transfer-compare` |
| spare cells | about 1% | 564 in 49 groups (1.05%) | the same layout | 587 in 51 groups | `make checks` |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 9.65 | 9.65 | 7.75 | bench run test=workload |
| slowest accepted codeblock under repetition found | >= 6 LLRs a cycle | 6.29 | the same RTL | 8.26 | `make rep-search`, `make rep-preceding` |

The figures of both grades come from the whole sign-off runs with `--record` on the working build (commit ad57394 holds their rows in runs/signoff.csv); the clock, slew and threshold figures are the project's own reports on that layout, which is the same for both grades. Release 3.1's column is its release run (run release-3.1). `make handoff` builds the views into `build/flow/final` (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF per corner, and SDC for `func` at 833 ps, `func_1100mhz` at 909 ps and `shift`). The integration notes (`doc/integration.rst`) describe them, with every difference from release 3.1 at the block's boundary and the power of both grades with the macro part apart, since the Liberty views carry no power.

## What is open or estimated

- Without repetition, a limited buffer whose wrap leaves a single position in a bank word runs at 15.75 to 16.00
  LLRs a cycle at depth 2, where release 3.1 ran at 16.00 (`make norep-wrap`, run norep-01; design review, N2). The
  locked workload has no such case and measures 16.00. The fix would make a grant free a slot for a beat taken in the
  same cycle and offer a closed word one cycle earlier, both on the input handshake's path, and was not made.
- Under repetition the slowest accepted codeblock found measures 6.29 LLRs a cycle (`make rep-search`, after 24
  different codeblocks with `make rep-preceding`), 4.8% above the goal of 6, against 8.26 in release 3.1. It lies
  outside the locked workload's alignment set, which predates the wide banks. The search is a heuristic, and a slower
  case may exist.
- The bank macro's power (7.64 and 7.0 mW a bank) is an estimate, twice the 256x128 bank's figure, and so are the
  whole power, the macro part and the static drop. The SRAMs have typical views only, so timing through them is an
  estimate as well.
- The sign-off's DRC deck runs on a draw of the die's windows; two more draws with other seeds on the layout are
  recorded in runs/release-4.0.rst.
- The whole design is not proven equal to release 3.1, and cannot be, since the bank map and the rate under
  repetition differ. The kept units are proven both ways (`make release31-equiv`), and the decoder output's transfers
  of every testbench run are compared with release 3.1's (`make transfer-compare`). No check compares the output
  flags while `llr_out_valid` is low with release 3.1's; the testbenches check them against the interface
  description.
- Busy's order against the last events does not hold across the resets: a codeblock whose last word was taken in the
  10 ns before a core reset can show CB_DONE as late as the edge at which busy falls, and work that ends in the last
  11 ns or so of a fabric reset shows CB_DONE after the reset with busy low (interface description, section Events).
- The sign-off's extra bench builds the grade's testbench without its inside view, so there `busy_short` and
  `busy_dropped` check only the ports; the full checks run in `make grade-bench` and `make grade-bench-delay`, which
  `make signoff` and the landing checks call.
- The crossing fixes' and the busy hold's margins against the crossing bound and the skew limit rest on the
  specification's inequalities; the delayed variant of the grade's testbench exercises them with one delay per
  crossing, not with the layout's delays, and no gate-level simulation with delays was run.
- The minimum reset of 40 ns is 48 core cycles at exactly 1.2 GHz and 44 at 1.1 GHz, which at the constrained
  periods of 833 and 909 ps fall 20 and 4 ps short of 40 ns. The grade's testbench holds the resets for those counts.
- Three mutants survive (17, 28, 109), each on a line that release 4.0 did not change and argued in runs/mutants.rst.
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
| `make ci` | the landing checks (run by `.ci/run`, in two groups side by side): model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the 1.2 GHz configuration and `--only lock,design,bench` on the 1.1 GHz one, the grade's testbench at 0.833 and 0.909 ns and its variant with delayed synchronizers, the bank macro model's bench, the kept units' proof against release 3.1, the decoder output's transfers against release 3.1, synthesis to detailed placement at 0.833 ns with the plan, region and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make checks` | the plan check (outline, die area, macros, pins, chains, spare cells and their reach per clock, regions) and the placed-design check |
| `make region-report` | density of every floorplan region and channel, and each unit's registers in its planned regions, on the global-route and final DEFs |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X, view check, port offsets of the hand-off SDC (`make port-offset`) |
| `make grade-bench` | the grade's testbench (exact port figures, resets at their minimum length, the crossing rules at every `fab_clk` phase, busy over the last events) at 0.833 and 0.909 ns |
| `make grade-bench-delay` | the crossing and busy runs of the grade's testbench with the synchronizers' late sides delayed by one core period plus 160 ps |
| `make power-report` | power of a layout (`POWER_LAYOUT`, placed, clock tree or final) on the workload at TT by group and by unit, from a simulation of its own netlist |
| `make release31-equiv` | the kept units proven equal to release 3.1's sources of commit af6e07b, both ways (`ahb_regs` with its new reset input tied to the old one) |
| `make transfer-compare` | every word that the decoder output hands over in every run of the locked and the grade's testbench at both periods, against release 3.1's sources with the same inputs replayed |
| `make release31-rebuild` | release 3.1 rebuilt from commit af6e07b in `build/release31`, its final DEF checked against the released hash, and its abstract |
| `make macro-model-check` | the bank macro's own simulation model against its four-state bench |
| `make pin-compare` | the abstract's pins against release 3.1's by name, side, layer and order |
| `make spare-grid` | writes the spare cells' table `flow/spares.csv` from the floorplan |
| `make units-picture`, `make global-route-picture` | pictures of the global-route layout, the registers coloured by unit or as drawn |
| `make signoff` | the layout and its views, the rebuild of release 3.1, the whole sign-off of both configurations, both grade testbenches, the own reports, the region report, the power report, the transfer comparison and the pin comparison |
| `make count-units` | the cell count of each unit at both gather depths |
| `make rep-sweep`, `make rep-search`, `make rep-preceding` | the repetition throughput sweep from the push floor, a local search for slower codeblocks, and the slowest ones after 24 different codeblocks each |
| `make bank-load`, `make norep-wrap` | the derived bank load of a lap for the workload's cases under repetition, and the rate of limited buffers without repetition whose wrap leaves one position in a bank word |

The test command is `make ci`.

Releases 1.0 and 1.1 are rebuilt from commit ac73a43 (`git checkout ac73a43`, then `make signoff`), release 2.0 from
commit 1335211, releases 2.1 and 2.2 from commit fd85ba4, release 3.0 from commit 4ba549e and release 3.1 from commit
af6e07b, each by its own flow and against its own copy of the limits of that time. `make release31-rebuild` rebuilds
release 3.1 from the head without a sign-off run.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the 256x128 and FIFO macros' simulation models (locked) |
| `tests/bench/` | the grade's testbench: exact port figures, resets at their minimum length, the crossing rules, busy over the last events, and a bench copy of the synchronizer with a delay |
| `tests/transfer/` | the comparison of the decoder output's transfers with release 3.1: probe, replay bench, comparison script and its make include |
| `tests/models/` | the bank macro's own simulation model and its bench |
| `tests/sweep/` | the repetition sweep, search, preceding-codeblock runs and the derived bank load |
| `tests/faults/` | the deliberate faults that the sign-off plants to see each check fail |
| `model/` | bit-exact reference model in Python (`python3 -m model.selftest`) |
| `tests/cases/` | vectors generated by the model, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the layout flow in Tcl stages under make, with Python for outline, macros, pins and spare cells |
| `scripts/` | the own checks and reports |
| `tools/` | everything that names the tools, their versions and which tool runs each step |
| `signoff/` | sign-off configurations of release 4.0 in the 1.2 GHz grade (`pusch_drm_wide_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm_wide.toml`, with `design_1100mhz.json`), and the locked limits of releases 2.x to 4.0 |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
