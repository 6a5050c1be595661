base-01: the working build of release 2.1 and its whole sign-off in both grades
===============================================================================

The sources of commit e9c5dcf hold every change of release 2.1: the crossing fixes, the spare cells, the clock tree
and the grid over the FIFO macros. We built the flow at 833 ps from them (``make final final-report handoff``, 8
threads; final DEF sha256 dd45b34e). The flow's own figures by stage:

=====================================  ==========  ==========  ===========================================
stage                                  setup, SS   hold        note
=====================================  ==========  ==========  ===========================================
detailed placement (``make report``)   +54.2 ps    +8.2 ps     81,379 cells, SLVT 6.3%, ideal clocks
repair behind the tree                             834         hold buffers at FF (release 2.0: 1,058)
global routes                          +30.5 ps    +6.1 ps     hold at FF; 9 gcell edges over the adjusted
                                                               capacity by 9 tracks, all with free tracks
detailed routes                                                0 violations after the last pass
final, extracted                       +34.3 ps    +4.4 ps     hold at FF; 84,498 cells, SLVT 7.7%
=====================================  ==========  ==========  ===========================================

The spare cells took the 48 groups of ``flow/spares.csv`` (552 cells), the placed design check and the plan check
passed (``make checks``: 14 chains of 799 and 2 of 523 to 524 flops, 552 spare cells in 48 groups, farthest placed
cell 22.0 um from a group), and the ECO stage found nothing to repair. Global route's overflow against the adjusted
capacity rose from 2 edges to 9, all in edges that still had free tracks, and detailed routing ended clean.

The project's own reports on the final layout all passed (``make reports``), and the abstract equals release 1.1's
(``make lef-compare``)::

    core_clk   11198   1298   313.9 ps 33.6 ps        245    4193.5   94.8%        91.6 / -59.2 ps
    fab_clk     1047     54   123.8 ps  3.9 ps          7     368.3   98.5%        89.8 / -22.7 ps
    func   SS             13795   45.5     0          1156   34.0     0    293555   73.3     0
    vt report: passed (SLVT 7.7%, limit 32%)
    scan shift: passed
    xreset: passed
    view check: PASS
    port offset: PASS

Sign-off
--------

``signoff run signoff/pusch_drm_1200mhz.toml --record`` ended in SIGNOFF PASS with 29 checks passed and the record
written. The layout faults run only under ``--release``, so the faults check counted eleven::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 230 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 303 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  corners      11 of 11 items passed, 311 s
    PASS  crossings    7 of 7 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  macros       11 of 11 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 511 s
    PASS  power        4 of 4 items passed, 656 s
    PASS  drc          3 of 3 items passed, 697 s
    PASS  routing      5 of 5 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  constrained  19 of 19 items passed, 798 s
    PASS  exceptions   3 of 3 items passed, 798 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  sdc          23 of 23 items passed, 798 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 155 s
    SIGNOFF PASS pusch_drm_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole sign-off of the 1.1 GHz grade on the same layout (``signoff run signoff/pusch_drm.toml --record``) passed as
well::

    SIGNOFF PASS pusch_drm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

===========================  =====================  =========================  =========================
figure                       release 2.0            1.2 GHz grade              1.1 GHz grade
===========================  =====================  =========================  =========================
setup, SS, aging and OCV     +37.2 / +113.2 ps      +37.8 ps at 833            +113.8 ps at 909
worst setup path             ``u_slice0.rdata_q``   ``u_slice1.contrib_q``     the same path
                             to ``sum_q``           to ``sum_q``
hold, FF                     +9.4 ps                +8.3 ps                    +8.3 ps
worst hold path              an AHB-Lite input      ``ahb_hwdata[12]`` to      the same path
                             into a staging         ``stage_filler_start``
                             register
static drop, VDD and VSS     2.02%, 2.29% at 1.2    1.45%, 1.51%               1.33%, 1.38%
workload power, TT           102.29 / 93.94 mW      102.89 mW                  94.47 mW
synthesized cells            52,479                 52,071                     52,071
===========================  =====================  =========================  =========================

Setup gained 0.6 ps at both periods. Hold at FF lost 1.1 ps against release 2.0. The worst hold path is of the same
kind as in release 2.0, an AHB-Lite write data input into a staging register, whose input hold counts from the
``fab_clk`` mean arrival. The hold repair behind the tree fixes such paths up to its margin at the flow's own
estimate (+4.4 ps here, +6.1 ps in release 2.0), and the sign-off reads a few ps more. With the spare cells and the
grid's new stacks the placement differs from release 2.0's, and the repair stopped at a different point with 224
fewer hold buffers. Both grades read the same hold figure, since hold at the fast corner does not depend on the
period.

The drop's worst point moved away from the upper FIFO macro. On VSS it is a bank's clock buffer of slice 0 at the
north edge (90.4, 139.3), the tile that was second in release 2.0, and on VDD the upper FIFO macro's clock buffer
(22.2, 102.9), among the standard cells east of the macro. The hot tile drops 9.2 mV on VSS and 10.1 mV on VDD at
1.2 GHz, against 16.0 and 14.2 mV in release 2.0 (run grid-01 has the change on release 2.0's design).

Drop maps of the 1.2 GHz sign-off, VSS and VDD (``scripts/drop_map.py``)::

    VSS worst drop in mV per 28 um tile, north row first, west column first
      3.7   5.1   2.2  10.6     -   9.3   7.5   8.3   3.6   4.6
      9.2   6.3   9.1   4.3   8.3   7.7   7.2   9.2   8.7   8.4
      8.9   6.7   6.9   8.0     -   4.9   6.3   6.3   3.4   3.4
      6.4   7.0   7.3   8.1   7.1   6.6   6.5   8.0   7.2   6.7
      3.0   2.5   3.8   5.3   5.2   4.5   3.8   4.7   3.6   3.2

    VDD worst drop in mV per 28 um tile, north row first, west column first
      3.3   5.4   2.2   9.8     -   7.1   7.5   7.4   3.4   4.4
     10.1   7.3   9.2   4.7   8.7   7.8   7.2   9.2   7.9   7.9
      8.5   7.3   7.3   7.8     -   5.1   7.1   6.5   3.0   2.7
      6.2   6.7   6.4   7.7   6.0   5.6   5.5   7.1   5.8   5.2
      3.2   2.7   4.2   6.1   5.7   4.5   3.9   4.6   3.2   3.1

and of the 1.1 GHz sign-off::

    VSS worst drop in mV per 28 um tile, north row first, west column first
      3.4   4.6   2.0   9.7     -   8.6   6.9   7.6   3.3   4.2
      8.5   5.8   8.3   3.9   7.6   7.1   6.6   8.4   8.0   7.7
      8.2   6.1   6.4   7.3     -   4.5   5.8   5.8   3.1   3.1
      5.9   6.4   6.7   7.4   6.5   6.0   5.9   7.3   6.7   6.1
      2.8   2.4   3.5   4.8   4.7   4.1   3.4   4.3   3.3   3.0

    VDD worst drop in mV per 28 um tile, north row first, west column first
      3.0   5.0   2.0   9.0     -   6.5   6.9   6.8   3.1   4.0
      9.3   6.7   8.4   4.3   8.0   7.2   6.6   8.5   7.2   7.3
      7.8   6.7   6.7   7.2     -   4.7   6.5   5.9   2.8   2.5
      5.7   6.2   5.8   7.0   5.5   5.2   5.1   6.5   5.4   4.8
      3.0   2.6   3.9   5.6   5.2   4.1   3.6   4.2   3.0   2.8
