# pusch_drm: PUSCH bit deinterleaver and de-rate-matcher

`pusch_drm` takes the demapped, descrambled LLRs of one PUSCH codeblock at a time, puts every LLR at its place in
the LDPC circular buffer, adds up the positions that repetition hits more than once, and sends the buffer to the
LDPC decoder at 16 LLRs a cycle. Two sets of four 256x128 banks take turns: one accumulates the codeblock being
received while the other is drained and cleared. Codeblock descriptors arrive over a 32-bit AHB-Lite port. The block
is one flat level in ASAP7, clocked at 1.1 GHz (`core_clk`) and 400 MHz (`fab_clk`), with 52,815 synthesized cells
in release 1.1 (85,585 placed cells with scan, taps, clock trees and repair) and ten SRAM macros. The processor
carries six instances, one per PUSCH pipeline.

![Routed layout of release 1.1 (run release-1.1)](runs/release-1.1.png)

**Status: Release 1.1, SIGNOFF PASS under the release bars in both configurations.** Release 1.1 is release 1.0's
routed layout with ECO 1, which adds the event CB_LONG: a codeblock that receives beats past its descriptor's
ceil(E/Qm/2) reports its tag once, as a shorter one reports CB_SHORT (specification, sections Changes after release
1.0 and ECO 1). The release run from a clean checkout of commit a937f3c (run release-1.1, `make signoff
SIGNOFF_FLAGS=--release`) rebuilt release 1.0 to its final DEF (sha256 69a286df) and the ECO on it, and ended in
SIGNOFF PASS for `signoff/pusch_drm.toml` (release 1.0, 30 checks) and for `signoff/pusch_drm_eco1.toml` (release
1.1, 31 checks, with the frozen check against release 1.0), with nothing pending and every one of the project's own
reports passed on both layouts. The ECO added 356 cells, removed 184 that it left without a load, and moved or
resized none of release 1.0's. Both columns below come from that run. Under repetition every descriptor
that the block accepts runs above the required 6 LLRs a cycle, because the push rules refuse buffers with fewer than
128 non-filler positions, which no codeblock of the standard has (specification, sections Buffers of the standard
and Short buffers and the push floor).

| target (requirements, section Targets) | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| setup slack, SS with 4% aging and 5% OCV, both modes | >= 0 | +33.4 ps | +34.3 ps | sign-off slack |
| hold slack, SS and FF, both modes | >= 0 | +11.2 ps (FF) | +11.2 ps (FF) | sign-off slack |
| LLR input, decoder output, AHB-Lite port budgets | 365, 455, 1250 ps | as specified | as specified | sign-off sdc |
| core_clk insertion delay at SS | <= 350 ps | 321.4 ps | 320.7 ps | own clock report |
| core_clk skew at SS | <= 80 ps | 32.9 ps | 32.9 ps | own clock report |
| clock trunk wire on M6 and M7 | >= 90% | 94.8% core_clk, 98.1% fab_clk | the same | own clock report |
| max transition at SS, clock tree pins | <= 50 ps | 45.7 ps | 45.7 ps | own slew report |
| max transition at SS, data pins | <= 80 ps | 78.4 ps | 78.4 ps | own slew report |
| SLVT share of instances | <= 32% | 6.6% | 6.6% | own threshold report |
| static IR drop, VDD and VSS | <= 3% | 1.86%, 2.10% | 1.86%, 2.10% | sign-off ir (estimate: typical-only SRAM views) |
| die area (outline frozen at RTL freeze) | <= 39,574 um2 | 39,574 um2 | 39,574 um2 | sign-off goals |
| throughput at 256-QAM without repetition | 16 LLRs a cycle | 16.00 | 16.00 | bench run test=workload |
| throughput under repetition, worst alignment set | >= 6 LLRs a cycle | 7.75 | 7.75 | bench run test=workload |
| start cells moved by the ECO | 0 | 0 | | sign-off frozen and goals |
| cells added by the ECO | <= 356 | 356 | | sign-off frozen and goals |

The hand-off views of release 1.1 (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF per corner, SDC per mode)
are built by `make eco1-handoff` into `build/eco1/final`, and its trunk report by `make eco1-reports`. Release 1.0's
are still built by `make handoff` and `make clock-report`. The integration notes (`doc/integration.rst`) describe
release 1.1's.

## What is open or estimated

- The sign-off's DRC deck ran on 84 of the die's 420 windows, and the SRAMs have typical views only, so timing
  through them, power and the drop are estimates.
- The project's own equivalence check (`make equiv`) proves release 1.0's placed netlist. On routed netlists it is
  inconclusive at the clock gates' copies (tried on ECO 1's routed netlist too, run release-1.1's record), so the
  routed netlist of each release, and ECO 1's netlist against the changed RTL, rest on the sign-off's equiv and rtl
  checks, which passed.
- ECO 1's patch is found by comparing value patterns of random simulation, which could miss a change seen in fewer
  than one pattern in 32,768. The sign-off's equiv check proves the result against the resynthesized RTL.
- The block holds circular buffers of up to 12,672 positions, as the requirements set them. Some codeblocks of the
  standard have longer buffers, and the push rules refuse them (specification, section Buffers of the standard).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` (which also says which tool runs each step), OpenROAD, Verilator, Python 3 and GNU
make.

| command | what it does |
|---|---|
| `make ci` | the landing checks (run by `.ci/run`): model self-test, `signoff run --only lock,design,bench,coverage,mutants` on the 1.2 GHz grade's configuration and the locked bench at 0.909 ns in the 1.1 GHz one, synthesis to detailed placement at 0.833 ns with the plan and placed-design checks, equivalence of the placed netlist, and the early sign-off run on the placed DEF |
| `make place`, `make final` | the flow to detailed placement, or to the final routed database |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode (`func` at 833 ps and at 909 ps as `func_1100mhz`, `shift`) |
| `make lef-compare` | the final LEF abstract against release 1.1's (outline and every pin), which `make release11-lef` rebuilds from commit ac73a43 |
| `make reports` | the project's own reports: clock tree, slew, thresholds, scan shift simulation, reset from X |
| `make signoff` | rebuilds the layout from a clean checkout, runs the whole sign-off of both grades' configurations on it and the own reports |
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
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | bit-exact reference model in Python (`python3 -m model.selftest`) |
| `tests/cases/` | vectors generated by the model, and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | the layout flow in Tcl stages under make, with Python for outline, macros and pins |
| `scripts/` | the own checks and reports |
| `tools/` | everything that names the tools, their versions and which tool runs each step |
| `signoff/` | sign-off configurations of the 1.2 GHz grade (`pusch_drm_1200mhz.toml`) and the 1.1 GHz grade (`pusch_drm.toml`, with `design_1100mhz.json`), locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
