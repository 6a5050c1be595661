grade-04: the head's layout at 833 ps and its whole sign-off in both grades
===========================================================================

With the port register slices, the core paths and the output register guidance in place, we built the flow at 833
ps from the sources of commit 22bb720 (``make final final-report handoff``, 8 threads, about 4 minutes to the final
database; final DEF sha256 e5e49a14). The layout sources did not change after that commit. The flow's own figures
by stage, on its estimates before extraction and on the extraction at the end:

=====================================  ==========  ==========  ===========================================
stage                                  setup, SS   hold        note
=====================================  ==========  ==========  ===========================================
detailed placement (``make report``)   +44.8 ps    +8.8 ps     80,605 cells, SLVT 5.4%, ideal clocks
repair behind the tree                             1,058       hold buffers at FF
global routes                          -3.5 ps     +6.5 ps     hold at FF; overflow 2 tracks on 2 edges
detailed routes                                                0 violations after the last pass
final, extracted                       +27.5 ps    +6.1 ps     hold at FF; 83,765 cells, SLVT 7.4%
=====================================  ==========  ==========  ===========================================

Placed timing was within the plan's 5% of the period (+44.8 ps), so the layout went on to routing without a change.
The repair before the tree ended at +44.8 ps with its worst endpoint in stream setup's ``skip_offset``.

The project's own reports on the final layout all passed (``make reports``), and the abstract equals release 1.1's
(``make lef-compare``: SIZE 279.18 BY 141.75, 402 pins, 428 pin shapes)::

    core_clk   11113   1315   332.6 ps 60.3 ps        325    4081.1   92.6%        98.0 / -70.5 ps
    fab_clk     1033    106   137.0 ps  3.5 ps         29     532.2   95.9%        92.0 / -24.5 ps
    func   SS             13744   45.9     0          1246   23.7     0    291867   74.5     0
    vt report: passed (SLVT 7.4%, limit 32%)
    scan shift: passed
    xreset: passed
    view check: PASS

The clock tree's insertion delay rose from 316.3 ps on the folded RTL (grade-02) to 332.6 ps, and its skew from 36.5
to 60.3 ps, both within the 350 and 80 ps limits. The tree has 1,315 cells against 1,167, and the trunk's share on M6
and M7 fell from 95.4% to 92.6%. We did not find the cause in this run; the output registers held at the east edge
and the slice-mouth data registers of the crossbar are the new sinks far from the taps' centres, and are the first
place to look.

The plan check of ``make checks`` first failed on this layout with six chains broken and 1,999 scan flops in no
chain. The repair had put a CKINVDCx20, the kit's clock inverter, on a scan path, which the chain trace did not
follow. The trace now follows it, and all 16 chains are whole (792 to 793 and 516 to 517 flops).

Sign-off
--------

The whole sign-off of the 1.2 GHz grade (``signoff run signoff/pusch_drm_1200mhz.toml --record``) ended in SIGNOFF
PASS, 29 checks passed and the record written, after a first attempt had stopped at the power, drop and routing
checks when the disk filled (no check had failed on the design). The three layout faults run only under
``--release``, so the faults check counted the seven others::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  crossings    7 of 7 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  rtl          6 of 6 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 519 s
    PASS  electrical   13 of 13 items passed, 618 s
    PASS  parasitics   3 of 3 items passed, 621 s
    PASS  slack        36 of 36 items passed, 626 s
    PASS  corners      11 of 11 items passed, 630 s
    PASS  macros       11 of 11 items passed, 673 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  power        4 of 4 items passed, 1027 s
    PASS  routing      5 of 5 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  exceptions   3 of 3 items passed, 1273 s
    PASS  clocks       16 of 16 items passed, 1273 s
    PASS  constrained  19 of 19 items passed, 1273 s
    PASS  sdc          23 of 23 items passed, 1274 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 173 s
    SIGNOFF PASS pusch_drm_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole sign-off of the 1.1 GHz grade on the same layout (``signoff run signoff/pusch_drm.toml --record``, the
functional constraints at 909 ps and the locked bench at 0.909 ns) passed as well::

    SIGNOFF PASS pusch_drm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================================  ====================  ====================  ====================
figure                                     release 1.1           1.2 GHz grade         1.1 GHz grade
=========================================  ====================  ====================  ====================
setup, SS with aging and OCV               +33.4 ps at 909       +37.2 ps at 833       +113.2 ps at 909
worst setup path                                                 ``u_slice0.rdata_q``  the same path
                                                                 to ``sum_q``
hold, FF                                   +11.2 ps              +9.4 ps               +9.4 ps
static drop, VDD and VSS                   1.86%, 2.10%          2.02%, 2.29%          1.86%, 2.10%
workload power, TT                         93.91 mW              102.29 mW             93.94 mW
synthesized cells                          52,815                52,479                52,479
wire length                                591,874 um            572,095 um            572,095 um
=========================================  ====================  ====================  ====================

The worst setup path is the add stage, which now starts from the read data register that takes the forward, and
the worst hold an AHB-Lite input into a staging register. The drop's worst point is the upper FIFO macro on the west
edge in both grades, as in release 1.1; the grade's macro power of 3.82 and 1.64 mW raised it by 0.19 points on VSS,
as the plan expected. The grid was not changed.

Drop map
--------

``scripts/drop_map.py`` bins the 1.2 GHz sign-off's VSS voltage table (its ir check's node voltages) into 28 um
tiles and prints the worst drop of each; a table with a wrong header makes it stop::

    VSS worst drop in mV per 28 um tile, north row first, west column first
      4.7   5.3   3.6  11.2     -  10.4   6.3   7.0   2.9   4.5
     16.0   7.2   9.1   4.8   8.2   7.7   7.2   9.1   8.7   8.4
      9.9   8.4   5.5   8.4     -   5.6   5.6   6.6   3.8   3.8
      8.2   7.1   7.8   8.4   7.5   6.6   6.5   7.2   7.2   6.7
      3.5   3.6   3.5   5.3   4.7   4.2   3.5   4.5   2.9   2.6

The drop is highest in one tile, at the upper FIFO macro on the west edge (16.0 mV), and stays at or below 11.2 mV
everywhere else. A stronger grid over the two FIFO macros (denser M5 straps there, for example) is therefore the
cheap gain that the map shows. By the map alone it could bring the block's figure towards the next tile's 11 mV
(about 1.6%); that is an estimate, not a run. We did not make the change in release 2.0, because it moves the grid of
a layout that had passed both grades, and it stands as an open item.
