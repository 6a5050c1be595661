release-2.0: the release run of the 1.2 GHz grade
=================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit c0e8a16 under /var/cache (8 threads, 56.5 minutes in all). It rebuilt
the layout from the RTL at 833 ps to the final DEF of the working build (sha256 e5e49a14, the layout of run
grade-04), wrote its views, and ran the whole sign-off of both grades on it under the release bars, the grade's
testbench at both periods, the project's own reports and the LEF comparison with release 1.1's abstract, rebuilt
from commit ac73a43. Every part passed.

.. image:: release-2.0.png

The 1.2 GHz grade (``signoff/pusch_drm_1200mhz.toml``, core_clk at 0.833 ns), with the ten faults (the three layout
faults run only at a release) and the record of run grade-04::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  placement    4 of 4 items passed, 89 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  crossings    7 of 7 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  rtl          6 of 6 items passed, 269 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  mutants      2 of 2 items passed, 320 s
    PASS  macros       11 of 11 items passed, 378 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  corners      11 of 11 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 754 s
    PASS  drc          3 of 3 items passed, 829 s
    PASS  power        4 of 4 items passed, 945 s
    PASS  routing      5 of 5 items passed, 967 s
    PASS  exceptions   3 of 3 items passed, 1057 s
    PASS  constrained  19 of 19 items passed, 1058 s
    PASS  clocks       16 of 16 items passed, 1058 s
    PASS  sdc          23 of 23 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1149 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 316 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.1 GHz grade (``signoff/pusch_drm.toml``, the same layout with the functional constraints at 909 ps and the
locked testbench at 0.909 ns)::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  power        4 of 4 items passed, 851 s
    PASS  clocks       16 of 16 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  faults       10 of 10 items passed, 302 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's testbench, the own reports and the abstract::

    grade bench: 20 of 20 runs passed
    reports: all passed
    pusch_drm: SIZE 279.18 BY 141.75, 402 pins, 428 pin shapes
    lef compare: passed (build/release11/build/eco1/final/pusch_drm.lef against build/flow/final/pusch_drm.lef)

Against release 1.1
-------------------

Release 1.1's figures are its release run (release-1.1); release 2.0's are this run's, with the own reports on the
same layout. Port slacks are the worst at each interface from sessions of one corner on the flow's extraction
(integration notes, section Port timing).

==========================================  =================  =================  =================
figure                                      release 1.1        2.0 at 1.2 GHz     2.0 at 1.1 GHz
==========================================  =================  =================  =================
setup, SS with aging and OCV (sign-off)     +33.4 ps           +37.2 ps           +113.2 ps
hold, FF (sign-off)                         +11.2 ps           +9.4 ps            +9.4 ps
LLR input ports, setup at SS                +31.2 ps           +127.9 ps          +203.9 ps
decoder output ports, setup at SS           +40.7 ps           +104.5 ps          +180.5 ps
``llr_out_ready``, setup at SS              +65.7 ps           +103.1 ps          +179.1 ps
core_clk insertion and skew at SS           321.4, 32.9 ps     332.6, 60.3 ps     the same layout
static drop, VDD and VSS                    1.86%, 2.10%       2.02%, 2.29%       1.86%, 2.10%
workload power at TT                        93.91 mW           102.29 mW          93.94 mW
synthesized cells                           52,815             52,479             the same
placed cells                                85,585             83,765             the same
SLVT share                                  6.6%               7.4%               the same
die area                                    39,574 um2         39,574 um2         the same
beats from empty before llr_in_ready falls  131                131                131
llr_in_ready after a core reset             257th cycle        257th cycle        257th cycle
first word of a codeblock, from the drain   S + 6              S + 7              S + 7
CB_DONE after the last handshake            3 cycles           4 cycles           4 cycles
==========================================  =================  =================  =================

Release 1.1's port slacks are from its integration notes. The drop at 1.1 GHz is release 1.1's to within 0.1 mV,
and at 1.2 GHz it is 0.19 points higher on VSS, which leaves the parent 0.71% of the 3% (integration notes, section
Power). The output latency and CB_DONE figures come from the review's directed simulations of release 1.1 and 2.0
(design review, section Review of release 2.0's changes), the beat and ready figures from the grade's testbench.

Not run or not met: nothing is pending in either configuration. The DRC deck ran on its sample of windows, and the
SRAM views are typical only, as in every release. The project's own equivalence check proves the placed netlist only
(the sign-off's equiv and rtl checks passed on the routed one).
