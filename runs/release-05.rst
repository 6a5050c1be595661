release-05: the whole sign-off of ECO 1, with its record
========================================================

``signoff run signoff/pusch_drm_eco1.toml --record`` ran on the working tree of commit 62a9c36 (only run records
were uncommitted), on the ECO build eco1-05 (final DEF sha256 34b09e52...) and release 1.0's database under it. It
took 19 minutes and wrote the ECO's 17 figures into ``runs/signoff.csv``, which the release run then compares with.
The sign-off's lines::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 330 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  placement    4 of 4 items passed, 343 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  corners      11 of 11 items passed, 355 s
    PASS  frozen       7 of 7 items passed, 381 s
    PASS  crossings    7 of 7 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 415 s
    PASS  rtl          6 of 6 items passed, 416 s
    PASS  macros       11 of 11 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  power        4 of 4 items passed, 856 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  routing      5 of 5 items passed, 880 s
    PASS  exceptions   3 of 3 items passed, 912 s
    PASS  clocks       16 of 16 items passed, 913 s
    PASS  constrained  19 of 19 items passed, 913 s
    PASS  sdc          23 of 23 items passed, 913 s
    PASS  ir           2 of 2 items passed, 1013 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 118 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pusch_drm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

.. table:: ECO 1 against release 1.0 (whole sign-off runs)

   ===============================  ==========  ==========
   figure                           release-04  release-05
   ===============================  ==========  ==========
   setup slack, SS                  +34.3 ps    +33.4 ps
   hold slack, FF                   +11.2 ps    +11.2 ps
   static drop, VDD and VSS         1.86, 2.10  1.86, 2.10 %
   power, workload                  93.9 mW     93.9 mW
   synthesized cells                52,409      52,815
   timed endpoints                  53,428      53,448
   wire length                      580,615     591,874 um
   cells added, removed, moved                  356, 184, 0
   bench runs                       11          12
   ===============================  ==========  ==========

The worst setup path is still the LLR input (``llr_in_first`` into the input FIFO's data register), 0.9 ps below
release 1.0's, and the ECO's own worst path, the event tag, has more slack than that. The goals passed with
``cells_moved`` 0 and ``cells_added`` 356, and the fault ``cb_long_on_dropped`` failed the bench's tags run as it
must. Mutants caught 26 of 30 over all modules and 19 of 20 in control logic, one above the bar for all modules.
The survivors are release 1.0's 4, 7 and 17 (runs/mutants.rst) and two in the new logic, both unobservable:
``state == IDLE`` in ``long_beat`` is implied by ``long_armed``, which only a codeblock's end sets and any first
beat clears, and the short-kind decode of a second fresh entry matters only for two codeblock events within one
fabric cycle, which the four-cycle spacing rules out.

Not checked in this run: DRC beyond the sample of windows that the sign-off reads on a die of this size, timing,
power and drop through the SRAMs beyond their typical-only views (estimates), and the project's own equivalence
check on the ECO's routed netlist, which the clock gates' per-tap copies leave inconclusive as on release 1.0's
routed netlist (tools/README.rst), so that step rests on the sign-off's equiv and rtl checks, which passed.
