release-3.0: the compact derivative, signed off at both grades from a clean checkout
====================================================================================

Release 3.0 is release 2.2's function in a die of 261.36 x 132.84 um (34,719 um2, 12.3% less than 39,574 um2), with
the same pins by side, layer and order, the same clocks and modes, and both grades on one layout (specification,
section Release 3.0). ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 60f5523 under /var/cache
(8 threads, 62.2 minutes in all). It built the layout from the folded sources to its final DEF (sha256
dad0e91c, the working build's), wrote the hand-off views, ran the whole sign-off of both configurations under the
release bars with every fault, the grade's testbench and its delayed variant at both periods, the project's own reports
and the region report on the new layout, rebuilt release 2.2 from commit fd85ba4 with both final DEFs checked, and
compared the new abstract's pins with release 2.2's. Every part passed: SIGNOFF PASS in both configurations under the release bars (30 checks each, 19 faults and the
record), with nothing pending. The final DEF (dad0e91c), GDS (a0cec2b4) and netlist (e78181d7) are the working
build's byte for byte.

A first release run, from commit 10ec322, failed in the faults check of both configurations and was not counted.
In the 1.2 GHz configuration nine faults could not copy the project or build their benches while the disk was full
(errno 28, with a DRC draw running beside it), and passed in the 1.1 GHz configuration once space came free; in both, the new fault of the pin
comparison failed without its fault, because its reference abstract was made by the fault's own build step, which the
sign-off does not run for the clean pass. Commit 60f5523 rebuilds release 2.2 before the sign-off runs and compares
the fault with release 2.2's abstract, as the comparison itself does, and the disk was cleared before the second run.
Every other check of the first run passed, with the same figures.

.. image:: release-3.0.png

The floorplan
-------------

.. image:: release-3.0-units.png

The picture shows the registers by unit on the global-route layout (input FIFO red, descriptor queue blue, AHB-Lite
registers purple, event synchronizers pink, codeblock control light blue, stream setup yellow, address generators
yellow-green, gather buffers green, crossbar cyan, slice pipelines brown, drain salmon, other cells grey). The
regions follow the data flow from the LLR input pins on the west edge to the decoder output pins on the east edge
below the bank row:

* The west region, between the core's west edge and the bank row, holds the input FIFO's registers beside the FIFO
  macros and the LLR input pins, the row router and stream setup east of them, and the control units in its south
  part next to the core clock's corner and the AHB-Lite pins. The fabric side's descriptor queue and event
  synchronizers reach north beside the bank row up to the FIFO macros' top, which is why that part of the spare grid
  alternates clocks.
* The strip's west end, under slice 0, holds the address generators, the arbiter and the rest of stream setup and
  codeblock control, over the AHB-Lite pins.
* The gather buffers spread along the whole south strip, each over 80 to 165 um, since every stream reaches every bank
  through the crossbar, and the crossbar's first stage sits in the middle of the strip with its second stage at each
  channel's mouth.
* The slice pipelines and the drain's read ports fill the channels, and the drain's collection and output stage sits
  at the strip's east end, beside the decoder output pins.

The outline was sized once at 59% from the floorplan trial fp-01 (runs/fp-01.rst), which met the three bars at global
route, and a fresh review of the specification's floorplan changed the spare grid, the FIFO band of the grid and the
checks before the first full layout (layout-02, review rows F1 to F11).

.. table:: Density by region after the flow (``make region-report``, fill excluded)

   ====================  ================  ================  =================  ==================
   region                rows, 2.2 (um2)   release 2.2       rows, 3.0 (um2)    release 3.0
   ====================  ================  ================  =================  ==================
   west                  8,230             37.5%             5,308              58.6%
   strip west            2,719             60.7%             2,259              63.4%
   strip middle          5,442             62.0%             4,521              60.9%
   strip east            2,615             40.4%             2,173              61.6%
   channels              4,752             48.2%             4,752              58.7% (52.2 to 63.9)
   outside the channels  19,006            48.2%             14,261             60.6%
   ====================  ================  ================  =================  ==================

Every unit keeps at least 80% of its registers in its planned regions (the region check's bar), and every region
and every channel stays under the budget of 70%.

Against release 2.2
-------------------

Release 2.2's figures are its release run (release-2.2) and the own reports of its layout; release 3.0's are the
whole sign-off on the working build (compact-01), whose final DEF the release run rebuilt byte for byte, and the own
reports of that layout. Port slacks are the worst at each interface from ``make port-offset``'s sessions of the
block's constraints at SS and FF with the flow's extraction, read on both layouts.

==========================================  ==================  ==================  ==================  ==================
figure                                      2.2 at 1.2 GHz      3.0 at 1.2 GHz      2.2 at 1.1 GHz      3.0 at 1.1 GHz
==========================================  ==================  ==================  ==================  ==================
die, core                                   279.18 x 141.75,    261.36 x 132.84,    the same layout     the same layout
                                            274.86 x 137.43 um  257.04 x 128.52 um
die area, core area                         39,574, 37,774 um2  34,719, 33,035 um2  the same layout     the same layout
cells and macros over the core              61.55%              70.30%              the same layout     the same layout
rows outside the channels, their density    19,006 um2, 48.2%   14,261 um2, 60.6%   the same layout     the same layout
wire length (sign-off)                      579,795 um          596,654 um          the same layout     the same layout
global route: overflowed gcell edges        9                   0                   the same layout     the same layout
setup, SS with aging and OCV (sign-off)     +37.8 ps            +44.6 ps            +113.8 ps           +120.6 ps
hold, FF (sign-off)                         +8.39 ps            +9.96 ps            +8.39 ps            +9.96 ps
LLR input ports, setup at SS, hold at FF    +131.8, +15.8 ps    +111.8, +17.1 ps    +207.8, +15.8 ps    +187.8, +17.1 ps
``llr_in_ready``, setup at SS, hold at FF   +135.6, +76.7 ps    +141.3, +76.0 ps    +211.6, +76.7 ps    +217.3, +76.0 ps
decoder output ports, setup SS, hold FF     +87.1, +21.1 ps     +55.7, +23.8 ps     +163.1, +21.1 ps    +131.7, +23.8 ps
``llr_out_ready``, setup SS, hold FF        +94.7, +22.9 ps     +70.2, +40.2 ps     +170.7, +22.9 ps    +146.2, +40.2 ps
AHB-Lite inputs, setup SS, hold FF          +815.8, +8.3 ps     +800.5, +17.0 ps    the same            the same
AHB-Lite and status outputs, setup SS       +415.1 ps           +359.4 ps           the same            the same
core_clk insertion and skew at SS           313.9, 33.6 ps      308.3, 33.0 ps      the same layout     the same layout
fab_clk insertion and skew at SS            123.9, 3.9 ps       145.7, 5.5 ps       the same layout     the same layout
trunk wire on M6 and M7, core and fabric    94.8%, 98.5%        95.1%, 98.4%        the same layout     the same layout
clock slew, data slew at SS (own report)    45.5, 73.3 ps       45.6, 73.1 ps       the same layout     the same layout
SLVT share of instances                     7.7%                7.9%                the same layout     the same layout
static drop, VDD and VSS                    1.45%, 1.51%        1.85%, 1.53%        1.33%, 1.38%        1.70%, 1.40%
worst drop point                            upper FIFO macro    lower FIFO macro's  the same            the same
                                                                clock buffer
workload power at TT                        102.89 mW           102.43 mW           94.47 mW            94.05 mW
placed cells, of which spare cells          84,498, 552         84,763, 587         the same            the same
spare groups, used                          48, 12 by ECO 2     51, none            the same            the same
scan chains, core_clk and fab_clk flops     799, 523-524        798-799, 529-530    the same            the same
==========================================  ==================  ==================  ==================  ==================


Setup at SS rose 6.8 ps at both periods. The worst path in the sign-off's report is slice 1's add stage
(``u_slice1.contrib_q[0]`` into ``u_slice1.sum_q[0]``, +44.6 ps at 833 ps), followed by codeblock control's run
ends (+51.2 ps) and a gather buffer's head into the crossbar's mouth at slice 3 (+57.3 ps). Hold at FF rose 1.6 ps. The ports moved in both directions. The decoder outputs lost 31.4 ps of setup at SS, because the
``llr_out_valid`` register, which also feeds the drain's own logic and so is not among the registers that the
placement stage pins beside their pins, lies about 141 um from its pin against 65 um in release 2.2. The LLR inputs
lost 20 ps and the AHB-Lite outputs 55.7 ps against a slack of 359 ps; those two were not traced. Every
port keeps at least 55 ps of setup at SS and 17 ps of hold at FF.

The ``fab_clk`` insertion rose 21.8 ps. The fabric's registers now spread from the southwest corner north beside the
bank row to the FIFO macros' top (1,059 sinks over about 50 x 100 um against a corner of about 50 x 50 um), and the
four taps' leaf trees are longer. It is within the 350 ps limit and in the hand-off views.

The drop at 1.2 GHz rose on VDD from 1.45% to 1.85%, with the worst point at the lower FIFO macro's clock buffer
(22.25, 64.53 um). The FIFO macros sit 4.5 um lower against the M8 mesh in the new outline. The trial's 2.00% fell to
1.85% once the band took the fourth pair over the upper macro (review row F7), and the figure is within the 3% limit
and near the plan's expected 1.8%.

Wire length rose 2.9% although the die shrank 12.3%: the plan expected it to fall. The channels now hold 2,790 um2 of
cells against 2,290 um2, among them gather buffers at the channels' mouths (15% of their registers), and the strip
west of slice 1 is as dense as before; the longer fabric tree and the wider spare grid add a little. The cause was not
traced further.

DRC draws
---------

The sign-off's DRC deck runs on 76 of the die's 378 windows. Besides the draw of the whole sign-off (run
compact-01, the release run draws the same), two more draws ran on the same layout with ``signoff run
signoff/pusch_drm_compact_1200mhz.toml --only drc --seed 2`` and ``--seed 3``, each with an output folder of its own::

    PASS  drc          3 of 3 items passed, 1044 s      (seed 2)
    PASS  drc          3 of 3 items passed, 1162 s      (seed 3)
        note: the deck ran on 76 of the die's 378 windows; --seed draws others

The three draws judged 159 distinct windows, 42% of the die, with no violation; the markers in the 14 rules that stock
blocks break too are not judged. The windows were told apart by the extent of their V2 to V4 shapes. They cover the
tightest global-route area over slice 1's bank 1 (seeds 2 and 3), the worst drop point at the lower FIFO macro's clock
buffer (the sign-off's draw and seed 3) and the densest bins east of the FIFO macros (seed 3). The first attempt of
seed 2 stopped with an error, not a violation: the disk filled while a window's report was written (errno 28), with
the release run's fault copies beside it; space was cleared and the draw ran again.

Sign-off
--------

Both configurations, from the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  rtl          6 of 6 items passed, 387 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1273 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       19 of 19 items passed, 354 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=34719 ... wire_length_um=5.9665e+05 power_mw=102.43 period_ns=0.833 setup_slack_ns=0.044612 hold_slack_ns=0.009961
    SIGNOFF PASS pusch_drm_compact_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  slack        36 of 36 items passed, 413 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  ir           2 of 2 items passed, 1107 s
    PASS  faults       19 of 19 items passed, 360 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=94.051 period_ns=0.909 setup_slack_ns=0.12061 hold_slack_ns=0.009961
    SIGNOFF PASS pusch_drm_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release 2.2 rebuild, the grade's testbench, the own reports, the region report and the pin comparison::

    dd45b34ebec7e9520be91df9f93c5f9dfba08667b9ef33d38c02c9246a0d6bd3  build/release22/build/flow/final/pusch_drm.def
    aa408c9f90664958f7c3dd74c48a2ee6a1ba728d2b351565cb88ba170e546035  build/release22/build/eco2/flow/final/pusch_drm.def
    grade bench: 40 of 40 runs passed
    grade bench: 14 of 14 runs passed
    reports: all passed
    region check: passed
    region check: passed
    west: 139 pins, same order
    south: 121 pins, same order
    east: 140 pins, same order
    pin compare: passed (build/release22/build/eco2/flow/final/pusch_drm.lef against build/flow/final/pusch_drm.lef)

The trunk report of the own clock report on the layout, at SS with aging and OCV::

    clock      sinks  cells  insertion    skew trunk nets  trunk um   M6/M7
    core_clk   11196   1225   308.3 ps 33.0 ps        223    3907.4   95.1%
    fab_clk     1059     66   145.7 ps  5.5 ps         15     503.1   98.4%

    Trunk wire by layer (um)
    clock           M2       M3       M4       M5       M6       M7
    core_clk      59.0     64.8     30.2     35.8   1951.4   1766.2
    fab_clk        2.5      1.6      1.6      2.4    191.6    303.4

The mutant draw is release 2.2's on the folded sources (27 of 30 and 19 of 20, survivors 5, 17, 28 and 106,
runs/mutants.rst). The hand-off views (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF per corner, SDC for
``func`` at 833 ps, ``func_1100mhz`` at 909 ps and ``shift``) were rebuilt from the layout by ``make handoff``, and the
view check and port offsets of the own reports passed on them.

What failed or went unchecked
-----------------------------

* The DRC deck judged 159 of the die's 378 windows over three draws; the rest was not checked by the deck, and the
  router's own check found no violation in the whole layout. The SRAMs have typical views only, so timing through
  them, power and the drop are estimates.
* The static drop at 1.2 GHz (1.85% on VDD) is above release 2.2's (1.45%) and leaves a parent 1.15% of the 3% on
  that rail; the cause was located (the lower FIFO macro's clock buffer beside the FIFO band) but not removed.
* Wire length rose 2.9% in a die 12.3% smaller, against the plan's expectation; the cause was not traced.
* The decoder outputs' setup fell to 55.7 ps at SS (from 87.1 ps) and the ``fab_clk`` insertion rose by 21.8 ps;
  both are within their limits and in the views, and neither was changed.
* The busy order across the resets, the hold's margin resting on the specification's inequality without a delayed
  gate-level simulation, the sign-off's extra bench without the inside view (R2) and the four mutant survivors stand
  as in release 2.2 (README, What is open or estimated).
* The floorplan sets no placement region; the units sit in their planned regions because the pins, macros and their
  connections put them there, and the region check would fail a layout where they did not.
* The scan chains are release 3.0's own (798 to 799 and 529 to 530 flops); release 2.2's test patterns do not fit,
  and no new patterns were generated.
