release-2.1: the release run of both grades
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 1d88083 under /var/cache (8 threads, 51.1
minutes in all). It rebuilt the layout from the RTL at 833 ps to the final DEF of the working build (sha256 dd45b34e,
the layout of run base-01), wrote its views, and ran the whole sign-off of both grades on it under the release bars,
the grade's testbench and its delayed variant at both periods, the project's own reports and the LEF comparison with
release 1.1's abstract, rebuilt from commit ac73a43. Every part passed.

.. image:: release-2.1.png

The sign-off read the same figures as on the working build in both grades: setup +37.8 ps at 833 ps and +113.8 ps at
909 ps, hold +8.3 ps at FF, drop 1.45% and 1.51% at 1.2 GHz and 1.33% and 1.38% at 1.1 GHz (VDD and VSS), and
workload power 102.89 and 94.47 mW.

The 1.2 GHz grade (``signoff/pusch_drm_1200mhz.toml``, ``core_clk`` at 0.833 ns), with every fault (the four layout
faults run only at a release) and the record of run base-01::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  rtl          6 of 6 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  crossings    7 of 7 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  macros       11 of 11 items passed, 430 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  routing      5 of 5 items passed, 650 s
    PASS  power        4 of 4 items passed, 685 s
    PASS  drc          3 of 3 items passed, 708 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  exceptions   3 of 3 items passed, 886 s
    PASS  clocks       16 of 16 items passed, 886 s
    PASS  constrained  19 of 19 items passed, 887 s
    PASS  sdc          23 of 23 items passed, 887 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       15 of 15 items passed, 290 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.1 GHz grade (``signoff/pusch_drm.toml``, the same layout with the functional constraints at 909 ps and the
locked testbench at 0.909 ns), with the checks whose figures depend on the grade and the verdict::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  power        4 of 4 items passed, 827 s
    PASS  clocks       16 of 16 items passed, 900 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  faults       15 of 15 items passed, 271 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's testbench, its delayed variant, the own reports and the abstract::

    grade bench: 28 of 28 runs passed
    grade bench: 4 of 4 runs passed
    reports: all passed
    pusch_drm: SIZE 279.18 BY 141.75, 402 pins, 428 pin shapes
    lef compare: passed (build/release11/build/eco1/final/pusch_drm.lef against build/flow/final/pusch_drm.lef)

Against release 2.0
-------------------

Release 2.0's figures are its release run (release-2.0) and its own reports; release 2.1's are this run's, with the
own reports on the same layout. Port slacks are the worst at each interface from ``make port-offset``'s sessions of the
block's constraints at SS with the flow's extraction, run on both layouts.

==========================================  ==================  ==================  ==================  ==================
figure                                      2.0 at 1.2 GHz      2.1 at 1.2 GHz      2.0 at 1.1 GHz      2.1 at 1.1 GHz
==========================================  ==================  ==================  ==================  ==================
setup, SS with aging and OCV (sign-off)     +37.2 ps            +37.8 ps            +113.2 ps           +113.8 ps
hold, FF (sign-off)                         +9.4 ps             +8.3 ps             +9.4 ps             +8.3 ps
LLR input ports, setup and hold at SS       +127.9, +45.8 ps    +131.7, +41.4 ps    +203.9, +45.8 ps    +207.7, +41.4 ps
``llr_in_ready``, setup at SS               +134.7 ps           +151.1 ps           +210.7 ps           +227.1 ps
decoder output ports, setup at SS           +125.5 ps           +108.1 ps           +201.5 ps           +184.1 ps
``llr_out_ready``, setup and hold at SS     +103.1, +40.2 ps    +94.7, +49.8 ps     +179.1, +40.2 ps    +170.7, +49.8 ps
AHB-Lite inputs, setup and hold at SS       +866.1, +23.0 ps    +815.8, +21.5 ps    the same            the same
AHB-Lite and status outputs, setup at SS    +452.3 ps           +424.9 ps           the same            the same
core_clk insertion and skew at SS           332.6, 60.3 ps      313.9, 33.6 ps      the same layout     the same layout
trunk wire on M6 and M7, core and fabric    92.6%, 95.9%        94.8%, 98.5%        the same layout     the same layout
clock slew, data slew at SS (own report)    45.9, 74.5 ps       45.5, 73.3 ps       the same layout     the same layout
hot tile at the upper FIFO macro, VSS/VDD   16.0, 14.2 mV       9.2, 10.1 mV        14.7, 13.0 mV       8.5, 9.3 mV
static drop, VDD and VSS                    2.02%, 2.29%        1.45%, 1.51%        1.86%, 2.10%        1.33%, 1.38%
parent's share of the 3%, VDD and VSS       0.98%, 0.71%        1.55%, 1.49%        1.14%, 0.90%        1.67%, 1.62%
workload power at TT                        102.29 mW           102.89 mW           93.94 mW            94.47 mW
synthesized cells                           52,479              52,071              the same            the same
placed cells, of which spare cells          83,765, none        84,498, 552         the same            the same
SLVT share                                  7.4%                7.7%                the same            the same
utilization of the core                     61.23%              61.55%              the same            the same
scan chains, core_clk and fab_clk flops     792-793, 516-517    799, 523-524        the same            the same
==========================================  ==================  ==================  ==================  ==================

Setup moved by +0.6 ps at both periods. Hold at FF lost 1.1 ps on the same kind of path, an AHB-Lite write data input
into a staging register, where the hold repair behind the tree stopped at a different point on a placement that the
spare cells and the grid's stacks changed (run base-01). The decoder outputs lost 17 ps of setup and still have more
than 100 ps. The clock tree's skew fell by almost half, because each macro's clock buffer now follows its branch, not
its tap's leaf tree and balance delay (specification, section Clock tree and grid). The drop fell by 0.78 points on
VSS at 1.2 GHz, because the upper FIFO macro is no longer fed over a single M8 strap (run grid-01), and the parent's
share of the 3% rises from 0.71% to 1.49% at 1.2 GHz. The hot tile's worst node now lies among the standard cells
east of the macro.

The written SDC are stricter than the block's constraints at the outputs, by the share of the reference register's
early-late spread that the launching register's clock path has in common with it (``make port-offset``)::

    interface    dir     check  ports   stricter by (ps)
    AHB-Lite     output  hold      32        9.8 to 15.8
    AHB-Lite     output  setup     32         9.8 to 9.9
    LLR input    output  hold       1               15.5
    LLR input    output  setup      1               15.5
    LLR output   output  hold     139       21.0 to 21.1
    LLR output   output  setup    139       21.0 to 21.1
    scan         output  hold      16        9.8 to 25.4
    scan         output  setup     16        9.8 to 25.4
    status       output  hold       2                9.9
    status       output  setup      2                9.9

Not run or not met: nothing is pending in either configuration. The DRC deck ran on its sample of windows, and the
SRAM views are typical only, as in every release. The project's own equivalence check proves the placed netlist only
(the sign-off's equiv and rtl checks passed on the routed one). Global routing ended with 9 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing was clean.
