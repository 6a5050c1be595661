release-1.1: release 1.0 with ECO 1, under the release bars
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit a937f3c under /var/cache, in 49 minutes with
8 threads for the layout. It built release 1.0 from the RTL to its final database and views, joined ECO 1 to that
database and wrote the ECO's views, then ran the whole sign-off of each configuration under the release bars and
the project's own reports on each layout. Release 1.0's final DEF came out with sha256 69a286df..., as in
release-1.0, and the ECO's with 34b09e52..., as in the working tree's build eco1-05, with the same LEF, Liberty
views and GDS. The record check compared release 1.0's figures with its record of release-04 and the ECO's with
its record of release-05, 19 of 19 each.

Release 1.0, ``signoff/pusch_drm.toml``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  bench        15 of 15 items passed, 71 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  macros       11 of 11 items passed, 205 s
    PASS  rtl          6 of 6 items passed, 218 s
    PASS  crossings    7 of 7 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 347 s
    PASS  electrical   13 of 13 items passed, 437 s
    PASS  parasitics   3 of 3 items passed, 439 s
    PASS  slack        36 of 36 items passed, 443 s
    PASS  corners      11 of 11 items passed, 446 s
    PASS  gatesim      22 of 22 items passed, 604 s
    PASS  drc          3 of 3 items passed, 724 s
    PASS  power        4 of 4 items passed, 751 s
    PASS  routing      5 of 5 items passed, 758 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  exceptions   3 of 3 items passed, 974 s
    PASS  constrained  19 of 19 items passed, 974 s
    PASS  clocks       16 of 16 items passed, 974 s
    PASS  sdc          23 of 23 items passed, 975 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 246 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1, ``signoff/pusch_drm_eco1.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 75 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  placement    4 of 4 items passed, 308 s
    PASS  slack        36 of 36 items passed, 309 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  corners      11 of 11 items passed, 314 s
    PASS  rtl          6 of 6 items passed, 324 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  frozen       7 of 7 items passed, 345 s
    PASS  crossings    7 of 7 items passed, 351 s
    PASS  macros       11 of 11 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  routing      5 of 5 items passed, 744 s
    PASS  power        4 of 4 items passed, 779 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  clocks       16 of 16 items passed, 822 s
    PASS  exceptions   3 of 3 items passed, 822 s
    PASS  constrained  19 of 19 items passed, 823 s
    PASS  sdc          23 of 23 items passed, 823 s
    PASS  ir           2 of 2 items passed, 963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 125 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pusch_drm_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The own reports passed on both layouts: clock tree, slew, thresholds, the scan shift simulation of all 16 chains,
the four-state reset simulation and the view check of both Liberty views. On the ECO's layout the clock report read
``core_clk`` 321.4 ps insertion and 32.9 ps spread with 94.8% of the trunk on M6 and M7, and ``fab_clk`` 144.1 ps,
12.9 ps and 98.1%. The slew report read 45.7 ps on the clock tree and 78.4 ps on data at SS, and SLVT cells were 6.6%.
The view check found no port at which a view is more than 0.1 ps looser than the block.

The frozen check compared the ECO's final DEF with release 1.0's: ports, pins, pin order, outline, placement and
clock tree unchanged but for the 184 removed gates and the five added flip-flops that its table lists, with
``cells_added`` 356, ``cells_removed`` 184, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 902.

.. table:: Release 1.0 and release 1.1 in this run

   ===============================  ===========  ===========
   figure                           release 1.0  release 1.1
   ===============================  ===========  ===========
   setup slack, SS                  +34.3 ps     +33.4 ps
   hold slack, FF                   +11.2 ps     +11.2 ps
   static drop, VDD and VSS         1.86, 2.10%  1.86, 2.10%
   power, workload                  93.90 mW     93.91 mW
   synthesized cells                52,409       52,815
   placed cells                     85,413       85,585
   wire length                      580,615 um   591,874 um
   checks passed                    30           31
   faults caught                    9 of 9       1 of 1
   bench runs                       11           12
   ===============================  ===========  ===========

Not checked, as in earlier runs: DRC beyond the windows that the sign-off samples on a die of this size, timing,
power and drop through the SRAMs beyond their typical-only views (estimates), and the project's own equivalence
check on either routed netlist, which the clock gates' per-tap copies leave inconclusive. It was tried once after
this run on the ECO's routed netlist against the patched RTL (``make equiv`` with the ECO's build folder, netlist and
RTL, 13.5 minutes), and ended INCONCLUSIVE with 8,539 registers without a partner, as on release 1.0's routed
netlist. That step rests on the sign-off's equiv and rtl checks, which passed for both. This record and the documents that cite it were committed
after the run, and only documents and records changed between commit a937f3c and the commit that lands them.
