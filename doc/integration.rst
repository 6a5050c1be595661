===============================
pusch_drm: integration notes
===============================

``pusch_drm`` is a hard block on ASAP7 with two clocks, ``core_clk`` at 1.2 GHz or 1.1 GHz by grade and ``fab_clk`` at
400 MHz, an LLR input on its west edge, the decoder output on its east edge, and an AHB-Lite slave with status and scan
on its south edge. The processor carries six instances of it, one per PUSCH pipeline. What the block does at its ports
and registers is in the interface description, and the reasons are in the specification.

These notes describe release 3.0, the compact derivative for a processor with a smaller slot. Release 3.0 has release
2.2's function, with ECO 2's busy hold now part of the sources (``rtl/ahb_regs.sv``), in a new base-layer layout with
a die of 261.36 x 132.84 um (34,719 um2) against release 2.2's 279.18 x 141.75 um (39,574 um2). The pins keep their
names, sides, layers and order, and their positions follow the new edges. The clocks, the modes, the 16 scan chains and
the port budgets are release 2.2's. The layout is built at 833 ps and signed off twice, against the limits of the 1.2
GHz grade (``core_clk`` at 833 ps) and against those of the 1.1 GHz grade (``core_clk`` at 909 ps), so both processors
take the same views. Release 3.0 does not drop into release 2.2's slot. A parent takes it as a new block, with a new
abstract, grid connection and timing views, and section Differences from release 2.2 lists every difference at the
block's boundary.

The figures of release 3.0 were read from the working build of its layout, which we call run layout-02 here (final
DEF sha256 dad0e91c). They come from the views that ``make handoff`` wrote in ``build/flow/final``, the flow's final
report and the project's own reports of the same layout (``make reports``). Figures of release 2.2 come from its
release run, release-2.2 (ECO 2's final DEF aa408c9f on release 2.1's base dd45b34e), and the views and reports that
this run wrote. The static drop and the power are in no view and come from the sign-off of each grade.

Views
=====

``make handoff`` writes every view below into ``build/flow/final``, building the final layout first where it is
missing. Each view also has a target of its own (``make gds``, ``lef``, ``lib``, ``netlist``, ``spef``, ``sdc``).
``make reports`` writes the project's own reports of the layout into ``build/reports``, the clock report among them.
``make signoff`` builds the layout and its views, signs off both grades (``signoff/pusch_drm_compact_1200mhz.toml`` and
``signoff/pusch_drm_compact.toml``), and runs the grade's own testbench in its plain and delayed builds, the project's
reports, the region report, the rebuild of release 2.2 from its release commit fd85ba4 (``make release22-rebuild``,
which checks both of its final DEFs against their hashes) and the pin comparison with release 2.2's abstract (``make
pin-compare``).

.. table:: Delivered views of release 3.0

   ==================  ==============================  =====================================================
   view                file                            contents
   ==================  ==============================  =====================================================
   GDS                 ``pusch_drm.gds``               final layout, with the bank and FIFO macros as empty
                                                       cells because the kit's ``fakeram_256x128`` and
                                                       ``fakeregfile_128x64`` have no layout
   LEF abstract        ``pusch_drm.lef``               outline, signal pins, ``core_clk`` and ``fab_clk`` as
                                                       clock pins (``USE CLOCK``), the M9 supply straps, and
                                                       M1 to M9 blocked over the whole outline
   Liberty             ``pusch_drm.slow.lib``,         one view per corner, ``slow`` (SS) and ``fast`` (FF),
                       ``pusch_drm.fast.lib``          each written in a session of its own from the
                                                       functional constraints, with their derates in every
                                                       arc and a margin of 1.5 ps on every setup and hold
                                                       check
   netlist             ``pusch_drm.v``                 Verilog of the final layout, scan chains, clock tree
                                                       and spare cells included, without the physical-only
                                                       cells
   SPEF                ``pusch_drm.slow.spef``,        parasitics of the final layout, one file per corner
                       ``pusch_drm.fast.spef``         (the kit has one set of extraction rules, so the two
                                                       are equal)
   SDC, 1.2 GHz        ``pusch_drm.func.sdc``          ``func`` with ``core_clk`` at 833 ps
   SDC, 1.1 GHz        ``pusch_drm.func_1100mhz.sdc``  ``func`` with ``core_clk`` at 909 ps
   SDC, both grades    ``pusch_drm.shift.sdc``         ``shift``, both clocks at 10 ns
   clock trunk report  ``clock.txt`` in                insertion delay, skew and trunk wire by layer for
                       ``build/reports``               both clocks
   ==================  ==============================  =====================================================

Every SDC view holds its mode at SS with aging and OCV, with port delays as numbers from the clock ports (section Port
timing). The two functional SDC differ only in the period, the half-period budgets of ``core_rst_n``, ``scan_en`` and
the ``core_clk`` scan ports, and the ``set_max_delay`` of the crossings, which is one core period. The Liberty views
carry no port budget and serve both grades. Their ``minimum_period`` of ``core_clk`` is 793.7 ps at SS and 505.3 ps at
FF, below both periods, and that of ``fab_clk`` 1,537.5 ps and 764.7 ps.

``make final-report`` writes the final report of the layout (``build/flow/reports/final/figures.txt``) and prints the
trunk wire of both clocks on M6 and M7 from the final DEF. Times are in ps and loads in fF in the SDC and Liberty views,
and in ns and pF in the SPEF.

Outline and pins
================

The die is 261.36 x 132.84 um, around a core of 257.04 x 128.52 um with 2.16 um on each side for the pins and the power
grid, the same margins as in release 2.2. The specification derives the outline from the floorplan (section Release
3.0). The bank row fills the north part of the core, flush with its east edge, so the north edge has no pins.

.. table:: Pins of release 3.0 (x and y of the pin's centre from the southwest corner of the die)

   ========================================  ======  =====  ==========================================
   pins                                      edge    layer  place
   ========================================  ======  =====  ==========================================
   ``core_clk``, ``core_rst_n``              south   M5     x = 2.03 and 2.51 um, at the southwest corner
   ``scan_en``, ``scan_in``, ``scan_out``    south   M5     x = 6.20 to 19.02 um
   ``fab_clk``, ``fab_rst_n``                south   M5     x = 63.37 and 63.85 um
   ``ahb_*``                                 south   M5     x = 65.53 to 97.93 um
   ``sts_irq``, ``sts_busy``                 south   M5     x = 98.36 and 98.75 um
   ``llr_in_*``                              west    M4     y = 38.84 to 94.04 um, centred on the core
   ``llr_out_*``                             east    M4     y = 4.33 to 44.56 um, below the bank row
   ========================================  ======  =====  ==========================================

Each pin is a 0.024 um wide shape that reaches 0.084 um into the die from its edge, on a track of the block. The block
must therefore be placed on the parent's track grid (``place_macro`` snaps it there). In a trial parent with release
1.0's abstract, whose pins have the same shapes, layers and tracks, the router reached pins on all three edges without
a violation at x = 25.008 um, but found no access to the M5 pins at x = 25.000 um. Release 3.0's abstract has not been
tried in a parent. Signals use M1 to M7 inside the block, and the abstract blocks M1 to M9 over the whole outline, so
the parent routes no signal over the block.

``make pin-compare`` reads release 2.2's abstract, which ``make release22-rebuild`` rebuilds from commit fd85ba4, and
holds every pin of release 3.0's abstract to it by name, side, layer and order along each side. On layout-02 it passed
with 402 pins (139 west, 121 south, 140 east and none north). Apart from its SIZE line and the coordinates of its
shapes, release 3.0's abstract is release 2.2's line for line.

Clocks
======

``core_clk`` enters at the southwest corner, where the processor's spine ends, and ``fab_clk`` enters on the south edge
beside the AHB-Lite pins. The two clocks are asynchronous, and every crossing between them is inside the block.
``core_clk`` runs at 833 ps in the 1.2 GHz grade and at 909 ps in the 1.1 GHz grade, and both clocks run at 10 ns in the
``shift`` mode. The tree is built once, at 833 ps, and the figures below hold for both grades.

The ``core_clk`` tree is a trunk of placed buffers on M6 along the middle of the south strip, M7 branches in the four
slice channels (x = 79.5, 131.1, 182.7 and 234.4 um) and in two columns of the west region (x = 29.1 and 46.1 um), and
36 taps on the branches with the tree builder's leaf level below them. The clock pins of the eight banks and the two
FIFO macros each hang on a buffer of their own, fed from the branch ahead of the nearest tap and balanced 15 ps ahead
of the latest taps. ``fab_clk`` has a short trunk from its pin to four taps. The 102 spare flip-flops are sinks of the
register tree like any other register, 82 on ``core_clk`` and 20 on ``fab_clk``.

.. table:: Clock trees at SS with aging and OCV, release 2.2 (run release-2.2) and release 3.0 (run layout-02)

   ===================================  ============  ============  ============  ============  ============
   figure                               ``core_clk``  ``core_clk``  ``fab_clk``   ``fab_clk``   source
                                        release 2.2   release 3.0   release 2.2   release 3.0
   ===================================  ============  ============  ============  ============  ============
   register and macro clock pins        11,198        11,196        1,047         1,059         clock report
   insertion delay, limit 350 ps        313.9 ps      308.3 ps      123.9 ps      145.7 ps      clock report
   skew, limit 80 ps                    33.6 ps       33.0 ps       3.9 ps        5.5 ps        clock report
   latency skew                         74.0 ps       69.5 ps       25.5 ps       28.8 ps       final report
   timer's setup skew                   91.6 ps       96.4 ps       89.8 ps       92.3 ps       clock report
   mean arrival at the registers, SS    276.4 ps      272.9 ps      110.7 ps      131.0 ps      SDC header
   reference register of the SDC views  251.2 to      248.3 to      99.7 to       118.4 to      SDC header
                                        301.6 ps      297.5 ps      121.8 ps      143.6 ps
   the same register at FF              173.2 to      171.0 to      68.1 to       81.1 to       view check
                                        200.0 ps      197.4 ps      79.4 ps       94.0 ps
   macro clock pins, early to late      237.1 to      232.5 to                                  final report
                                        293.7 ps      285.9 ps
   trunk wire on M6 and M7, limit 90%   94.8%         95.1%         98.5%         98.4%         clock report
   ===================================  ============  ============  ============  ============  ============

The insertion delay is the latest arrival of the rising edge at a register or macro clock pin, and the skew is the
latest minus the earliest of those arrivals, all taken late at SS with the aging and OCV derates. That spread is the
figure held to 80 ps. The timer's own figures answer other questions and come out larger. The final report's latency
skew sets the latest late arrival against the earliest early one, and ``report_clock_skew`` works on launch and capture
pairs, adds the setup uncertainty and takes back the common path. The mean arrival, which takes each register midway
between its early and late arrival, is the one that the SDC views name in their header.

In the smaller outline the ``core_clk`` trunk is 286 um shorter, and its insertion fell by 5.6 ps. ``fab_clk`` rose by
21.8 ps, with a trunk of 503.1 um against 368.3 um. Its latest sink is a descriptor queue register
(``u_desc_queue.entries[6][40]``) at (33.9, 40.5) um. We did not trace the rise further. It moves the ``fab_clk`` port
delays (section Port timing), and the insertion stays far below the limit.

.. table:: Trunk wire by layer (um), clock nets above the leaf nets, runs release-2.2 and layout-02

   ============  =======  =====  =====  =====  =====  ======  ======  ======
   clock         release  M2     M3     M4     M5     M6      M7      total
   ============  =======  =====  =====  =====  =====  ======  ======  ======
   ``core_clk``  2.2      64.5   63.4   28.9   60.9   2081.3  1894.7  4193.5
   ``core_clk``  3.0      59.0   64.8   30.2   35.8   1951.4  1766.2  3907.4
   ``fab_clk``   2.2      0.9    0.9    1.1    2.4    169.5   193.3   368.3
   ``fab_clk``   3.0      2.5    1.6    1.6    2.4    191.6   303.4   503.1
   ============  =======  =====  =====  =====  =====  ======  ======  ======

The port budgets below count from the mean arrival at the block's registers, not from the clock pin. The parent must
therefore balance its own clock tree against the block's insertion, so that its registers that exchange data with the
block see the edge when the block's registers do. For ``core_clk`` that is about 273 ps after the edge at the pin at SS
and about 184 ps at FF, 3.5 ps and 2.4 ps earlier than in release 2.2. For ``fab_clk`` it is about 131 ps at SS and
about 88 ps at FF, 20.3 ps and 13.8 ps later than in release 2.2, so a parent tree balanced for release 2.2's fabric
side must be balanced again. The Liberty views give the tree as clock tree paths from the clock pin for the rising
edge, 225.4 ps early to 298.9 ps late for ``core_clk`` and 109.9 ps to 136.5 ps for ``fab_clk`` at SS with an ideal
edge at the pin.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks at the pins, timed like data with
half a period outside the block. The parent drives each from a register of its own clock. Either reset must be held low
for at least 16 ``fab_clk`` cycles (40 ns), which is 48 ``core_clk`` cycles at 1.2 GHz and 44 at 1.1 GHz. At power-up
both are applied. The grade's testbench holds the resets for exactly these counts at 833 and 909 ps, which is 20 and 4
ps short of 40 ns (specification, section Minimum length).

A core reset clears the core, empties the input FIFO and the descriptor queue, and sets FLUSHED in EVENTS. It then
writes zero into both bank sets for 256 ``core_clk`` cycles, 213 ns at 833 ps and 233 ns at 909 ps, with
``llr_in_ready`` and ``llr_out_valid`` low and pushes refused. ``llr_in_ready`` is high again in the 257th cycle after
the first edge that samples the reset pin high. After that the block discards input beats until the next beat with
``llr_in_first``. CB_COUNT reads 0 from no later than 4 ``fab_clk`` cycles after edge R and for as long as the fabric
domain sees the core in reset, with no value between its old one and 0. The core's event counts drop to zero at core
edge R + 2, so the fabric domain sees the reset no later than their drop and never takes the drop for an event.
``sts_busy`` is low from no later than 6 ``fab_clk`` cycles after edge R.

A fabric reset clears the AHB-Lite slave and its registers, except FLUSHED. It keeps the descriptor queue and everything
in the core, so the LLR ports run on through it. An AHB-Lite access addressed during the reset, or in the first cycle
after it, waits with ``ahb_hreadyout`` low and is executed once the reset has ended. EVENTS (every bit but FLUSHED) and
ERROR_TAG stay cleared through edge E + 1, so a core event can show from edge E + 2, and CB_COUNT then counts exactly
the CB_DONE events that EVENTS shows.

CB_LONG (EVENTS bit 6) and its enable (IRQ_ENABLE bit 6) read 0 after power-up, are cleared by a fabric reset and are
kept through a core reset, like every other event but FLUSHED. A core reset clears the core's record that the last
codeblock was complete, so the beats that it discards after the reset raise no CB_LONG, even for a codeblock that was
complete before the reset began.

Power
=====

The block's supply pins are the vertical M9 straps of its grid, 13 for VDD and 13 for VSS, each 1.6 um wide on a 20 um
pitch, from y = 2.151 um to 130.689 um. The VSS straps start at x = 5.36 um and the VDD straps at x = 8.96 um, so each
VSS strap lies 2 um west of its VDD strap. M9 is blocked over the block in the abstract, and Pad is free, so the parent
joins the straps from its own Pad straps with V9 cuts (a macro grid with ``add_pdn_connect -layers {M9 Pad}``). In a
trial parent with release 1.0's abstract, whose straps have the same width, pitch and offsets, and Pad straps of 2 um
on a 12 um pitch, the grid generator placed 322 V9 arrays onto the block's straps. That trial was not repeated with
release 3.0's abstract.

Inside the block the grid is release 2.2's, with followpin rails on M1 and M2, M5 straps, and the M8 and M9 mesh. Over
the two FIFO macros it adds a band of M8 pairs half-way between the mesh's pairs, joined to M9 and stacked down only to
the FIFO grid's M5 straps. In release 3.0 the band has four pairs (VSS at y = 36.16, 56.16, 76.16 and 96.16 um, each
VDD strap 3.6 um above), where release 2.2 had three. The floorplan trial fp-01, built with three pairs, dropped 2.00%
on VDD at 1.2 GHz beside the lower FIFO macro, which is why the band now takes every pair whose middle lies over the
macros (specification, section Release 3.0).

The static drop limit of 3% per rail is shared between the levels, since their drops add. The sign-off of each grade
feeds every M9 strap as an ideal supply over its whole length and reads the block's drop at 0.7 V with the workload's
power at that grade's clock, with 3.82 mW per bank and 1.64 mW per FIFO macro at 1.2 GHz and 3.5 and 1.5 mW at 1.1 GHz.
The parent's share on each rail is 3% less the block's figure, so it depends on the grade and shrinks at 1.2 GHz.

.. table:: The block's static drop for each instance

   =======  ====================================  ====================================
   grade    release 2.2 (release-2.2), VDD, VSS   release 3.0 (compact-01), VDD, VSS
   =======  ====================================  ====================================
   1.2 GHz  1.45% (10.1 mV), 1.51% (10.6 mV)      1.85% (12.9 mV), 1.53% (10.7 mV)
   1.1 GHz  1.33% (9.3 mV), 1.38% (9.7 mV)        1.70% (11.9 mV), 1.40% (9.8 mV)
   =======  ====================================  ====================================

Release 2.2 left the parent at least 1.49% on either rail at 1.2 GHz and 1.62% at 1.1 GHz, and release 3.0 leaves it
1.15% and 1.30%, set by VDD at the lower FIFO macro's clock buffer. A parent built to release 2.2's split must check
it against these figures. The drop along the block's own straps between the parent's feed points
counts into the parent's share, because the block was judged with the whole strap held at the supply.

The parent's drop is measured from its bumps to every point of each instance's M9 straps, with all six instances drawing
at once. The sign-off of the 1.2 GHz grade read 102.43 mW for the workload at 833 ps, and that of the 1.1 GHz grade
94.05 mW at 909 ps, against 102.9 mW and 94.5 mW for release 2.2. The current of each instance is its power divided by
0.7 V, about 147 mA for release 2.2 at 1.2 GHz, and six instances draw six times that. The block's figures are
estimates, since the SRAM powers are the stated ones and not the macros' own.

Port timing
===========

Each budget is the part of the clock period that lies outside the block, for both directions of its ports, as the
constraints apply it with a BUFx4 driver and a load of 8 fF at each port. The LLR budgets are absolute and stay at 365
and 455 ps in both grades, so at 833 ps the block keeps 468 and 378 ps of the period for itself. The budgets are
release 2.2's, and the constraints are release 2.2's files unchanged.

.. table:: Port budgets

   ===============================  ============  =================  =================  ============
   ports                            clock         ``func``, 1.2 GHz  ``func``, 1.1 GHz  ``shift``
   ===============================  ============  =================  =================  ============
   ``llr_in_*``                     ``core_clk``  365 ps of 833 ps   365 ps of 909 ps   25% of 10 ns
   ``llr_out_*``                    ``core_clk``  455 ps of 833 ps   455 ps of 909 ps   25% of 10 ns
   ``ahb_*``, ``sts_*``             ``fab_clk``   1.25 ns of 2.5 ns  1.25 ns of 2.5 ns  25% of 10 ns
   ``core_rst_n``                   ``core_clk``  50%                50%                50%
   ``scan_en``                      ``core_clk``  50%                50%                25%
   ``scan_in``, ``scan_out`` 0-13   ``core_clk``  50%                50%                25%
   ``fab_rst_n``                    ``fab_clk``   50%                50%                50%
   ``scan_in``, ``scan_out`` 14-15  ``fab_clk``   50%                50%                25%
   ===============================  ============  =================  =================  ============

The constraints count each budget from a register near the mean arrival, which the parent cannot name. The SDC views
therefore give every port delay as a number from the clock port, resolved against the final tree at SS with aging and
OCV. An input delay adds that register's late arrival to its ``-max`` value and its early arrival to its ``-min`` value,
so it times as the constraints do. An output delay subtracts them the other way round. All three SDC views were resolved
on the same tree against the same registers, ``u_row_router.beat[102]`` for ``core_clk`` and
``u_event_sync.g_done[2].u_sync_done_count.meta`` for ``fab_clk``, so their LLR and AHB-Lite delays are equal.

.. table:: Port delays resolved at SS with aging and OCV, layout-02, both grades

   ============  ==================  ==============  ========  ==============  ========
   clock         reference register  input -max      input     output -max     output
                 early, late                          -min                      -min
   ============  ==================  ==============  ========  ==============  ========
   ``core_clk``  248.3, 297.5 ps     budget + 297.5  248.3     budget - 248.3  -297.5
   ``fab_clk``   118.4, 143.6 ps     budget + 143.6  118.4     budget - 118.4  -143.6
   ============  ==================  ==============  ========  ==============  ========

For example, data into ``llr_in_data`` must arrive at most 662.5 ps and at least 248.3 ps after the ``core_clk`` edge
at the block's pin in either grade, and ``llr_out_data`` carries an output ``-max`` of 206.7 ps. ``core_rst_n`` gets an
input ``-max`` of 714.0 ps at 833 ps and 752.0 ps at 909 ps. Against release 2.2 (reference register at 251.2 and 301.6
ps) the ``core_clk`` delays moved by 2.9 and 4.1 ps, and the ``fab_clk`` ones (99.7 and 121.8 ps) by 18.7 and 21.8 ps.

The written output delays are stricter than the block's constraints, and the input delays are not. In the block's
constraints an output delay counts from the reference register's clock pin, and the timer takes back the early and late
spread of the part of the clock path that the launching register shares with that pin. A number from the clock port has
no such pin, so that credit is lost. The loss is the share of the reference register's spread (49.2 ps on
``core_clk``, 25.2 ps on ``fab_clk``) that lies on the common path. It therefore depends on where the launching
register sits in the tree. ``make port-offset`` times every port on the final layout at SS under the block's
constraints and under each hand-off SDC, and fails where a hand-off SDC reads looser at any port.

.. table:: How much stricter the hand-off SDC is than the block's constraints, by interface, layout-02

   ==========  ============  ======================  =======  ===============  ===============
   interface   clock         ports                   inputs   outputs, setup   outputs, hold
   ==========  ============  ======================  =======  ===============  ===============
   LLR input   ``core_clk``  138 inputs,             0.0 ps   25.7 ps          25.7 ps
                             ``llr_in_ready``
   LLR output  ``core_clk``  ``llr_out_ready``,      0.0 ps   15.2 to 15.3 ps  15.2 to 15.3 ps
                             139 outputs
   AHB-Lite    ``fab_clk``   43 inputs, 32 outputs   0.0 ps   10.2 to 19.1 ps  10.2 to 19.1 ps
   status      ``fab_clk``   ``sts_irq``,                     10.2 to 10.3 ps  10.3 to 19.1 ps
                             ``sts_busy``
   scan        both          16 inputs, 16 outputs   0.0 ps   10.3 to 49.2 ps  10.2 to 49.2 ps
   resets      own clock     ``core_rst_n``,         0.0 ps
                             ``fab_rst_n``
   ==========  ============  ======================  =======  ===============  ===============

The figures are the same with the 1.2 GHz, the 1.1 GHz and the ``shift`` SDC, and ``make port-offset`` passed for all
three. A parent that times the block's outputs with the SDC views therefore gives up at most 25.7 ps at
``llr_in_ready``, 15.3 ps at the decoder output, 19.1 ps at the AHB-Lite slave and status, and 49.2 ps at a scan output
against the block's own timing, on the safe side. In release 2.2 the largest losses were 21.1 ps at the decoder output
and 25.4 ps at a scan output.

The worst port slacks below come from sessions of one corner on the flow's extraction of the final layout, at SS with
each grade's written SDC (the hand-off sessions of ``make port-offset``) and at FF with the same delays resolved against
the tree at FF (the port constraints and block session of ``make view-check``, with 8 ps of hold uncertainty at the
outputs). Hold does not depend on the period, and it came out the same at 833 and 909 ps. We took release 2.2's figures
from the same files of run release-2.2.

.. table:: Worst slack at the ports in ``func``, layout-02 (release 2.2 from run release-2.2)

   ===============================  ==========  ==========  ========  ========  ==============  ===========
   ports                            setup, SS   setup, SS   hold, SS  hold, FF  release 2.2     release 2.2
                                    at 833 ps   at 909 ps                       setup, SS, 833  hold, FF
   ===============================  ==========  ==========  ========  ========  ==============  ===========
   ``llr_in_*`` inputs              111.8 ps    187.8 ps    52.7 ps   17.1 ps   131.8 ps        15.8 ps
   ``llr_in_ready``                 141.3 ps    217.3 ps    150.6 ps  76.0 ps   135.6 ps        76.7 ps
   ``llr_out_*`` outputs            55.7 ps     131.7 ps    57.4 ps   23.8 ps   87.1 ps         21.1 ps
   ``llr_out_ready``                70.2 ps     146.2 ps    75.9 ps   40.2 ps   94.7 ps         22.9 ps
   ``ahb_*`` inputs                 800.5 ps    800.5 ps    41.2 ps   17.0 ps   815.8 ps        8.3 ps
   ``ahb_*``, ``sts_*`` outputs     359.4 ps    359.4 ps    185.4 ps  89.1 ps   415.1 ps        59.5 ps
   ``core_rst_n``                   90.1 ps     128.1 ps    86.9 ps   38.3 ps   93.4 ps         22.1 ps
   ``fab_rst_n``                    1005.4 ps   1005.4 ps   53.3 ps   21.5 ps   1025.7 ps       17.5 ps
   ``scan_in``                      106.9 ps    144.9 ps    58.3 ps   19.4 ps   121.1 ps        13.3 ps
   ``scan_out``                     55.4 ps     93.4 ps     95.8 ps   44.0 ps   78.1 ps         40.1 ps
   ===============================  ==========  ==========  ========  ========  ==============  ===========

The worst LLR input path is still ``llr_in_valid`` through the one multiplexer ahead of the ready register, and the
worst decoder output ``llr_out_valid``. Its register (``u_drain.out_valid_q``, which the drain reads) now stands at
(142.9, 26.5) um, about 141 um from its pin as x plus y, against about 65 um in release 2.2, and the output lost 31.4 ps
of setup. Setup at the other ports fell by 3 to 56 ps, except at ``llr_in_ready``, which gained 5.7 ps, and hold rose at
every port but ``llr_in_ready``. We did not trace those changes path by path. Every port keeps at least 55 ps of setup
at SS and 17 ps of hold at FF, and the lowest hold at FF is at the AHB-Lite data inputs (17.0 ps, ``ahb_hwdata[14]``)
and the LLR data inputs (17.1 ps, ``llr_in_data[105]``).

The flow's final report of layout-02 gives +39.3 ps of setup at SS at 833 ps and +9.9 ps of hold at FF over the whole
block (release 2.2's flow report +34.3 and +4.4 ps, and its sign-off +37.8 ps at 833 ps, +113.8 ps at 909 ps and +8.4 ps
of hold). The flow times at 833 ps only.

The Liberty views carry the block's timing from its pins, with the derates of the constraints already in every arc (at
SS the 5% OCV with 4% aging on top and 10% on the macros, at FF the 5% OCV). The parent must therefore time the block's
cell at a derate of 1.0, for example ``set_timing_derate -cell_delay -late 1.0`` and ``-early 1.0`` on ``[get_lib_cells
pusch_drm_slow/pusch_drm]``, or it counts them twice. The views are written without port drivers, so the parent's own
drivers and loads apply. They time the ``func`` mode, so ``scan_en`` has no arc (it is held at 0), and neither have the
inputs that the block does not read (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:30]``) or the outputs tied
low (``ahb_hrdata[31:30]``).

A view must never read better than the block. Every setup and hold table of both views therefore carries a margin of 1.5
ps, and none starts looser than the block's own timing. The timing model that the router writes leaves out paths that
pass an arc from one output pin of a cell to another, such as the kit's full adder from ``CON`` to ``SN``. The view
script times the setup and hold of every input edge in its own session and raises each check table whose first entry,
with ideal edges at the pin and at the clock port, is looser than that, by the difference. Every LLR input pin goes
straight into a flip-flop, and on layout-02 the script raised no table at either corner.

``make view-check`` compares both views with the block port by port. It times each view as the only cell of a wrapper
with the constraints' port delays, drivers and loads, each delay resolved to a number against the clock tree at that
corner, and the view's cell at a derate of 1.0. It compares the setup and hold slack of every input edge and the early
and late arrival of every output edge with a session of the block at the same corner on its extracted parasitics, and
fails where a view reads more than 0.1 ps better than the block, or where a figure is missing on either side.
``VIEW_LAYOUT`` names the folder of the layout and its views (``build/flow/final`` by default). A gap below is how much
better the view reads than the block, in slack at an input and in an earlier late arrival or a later early arrival at an
output, so a positive gap is optimistic.

.. table:: Largest gaps of the views against the block (``build/reports/views.txt``), runs release-2.2 and layout-02

   ====  ============  ===============  ======================================  ======================================
   view  figure        release 2.2      release 3.0, layout-02                  release 3.0, layout-02
                       most optimistic  most optimistic                         most pessimistic
   ====  ============  ===============  ======================================  ======================================
   slow  input setup   -1.35 ps         -1.35 ps (``scan_in[8]`` rise)          -2.91 ps (``llr_in_data[40]`` fall)
   slow  input hold    -0.55 ps         -0.37 ps (``llr_in_data[40]`` fall)     -2.38 ps (``ahb_hwdata[9]`` rise)
   slow  output late   -0.29 ps         -0.24 ps (``scan_out[1]`` rise)         -0.61 ps (``ahb_hrdata[13]`` fall)
   slow  output early  +0.01 ps         +0.01 ps (``scan_out[1]`` rise)         -0.21 ps (``ahb_hrdata[5]`` rise)
   fast  input setup   -1.40 ps         -1.40 ps (``core_rst_n`` rise)          -2.65 ps (``llr_in_data[40]`` fall)
   fast  input hold    -0.69 ps         -0.54 ps (``llr_in_data[40]`` fall)     -1.86 ps (``ahb_hwdata[9]`` rise)
   fast  output late   -0.21 ps         -0.20 ps (``scan_out[1]`` fall)         -0.52 ps (``ahb_hrdata[13]`` fall)
   fast  output early  +0.04 ps         +0.07 ps (``scan_out[14]`` fall)        -0.10 ps (``llr_in_ready`` fall)
   ====  ============  ===============  ======================================  ======================================

The views pass the check at 400 input and 380 output edges at each corner. The eight ports without an arc in the views
have no path in the block either. A parent gives up at most 2.9 ps of setup and 2.4 ps of hold at an input against the
block's own timing. The check times the views in the ``func`` mode at 833 ps. It was not run at 909 ps, where the views
are the same files.

Ports and registers
===================

Release 3.0 has release 2.2's ports, register map and cycle counts. Its sources are release 2.2's patched copy, in which
ECO 2's four busy hold stages are ordinary registers of ``rtl/ahb_regs.sv`` (``u_ahb_regs.busy_hold1``,
``busy_hold2_n``, ``busy_hold3`` and ``busy_hold4_n``), where release 2.2 built them from four spare flip-flops. The
landing checks prove the folded sources equal to release 2.2's patched copy with ``make fold-equiv`` (specification,
section Release 3.0). Neither software nor the parent's logic can see a difference, and the interface description
covers both releases. A parent that moves from release 2.1 or 2.0 takes the differences of the two sections below.

Ports and registers against release 2.1
=======================================

Release 2.2, and so release 3.0, has release 2.1's ports, pins, register map and cycle counts, apart from the fall of
busy. The interface description gives the exact figures (section Events). The grade's testbench checks the new order at
every 25 ps position of a ``fab_clk`` period at both periods (runs ``busy_done``, ``busy_short``, ``busy_dropped``,
``busy_long`` and ``busy_desc``), also with the counts delayed by a core period plus 160 ps, and checks that a late
CB_LONG leaves busy low (``long_late``).

.. list-table:: Differences at the ports and registers, release 2.1 against releases 2.2 and 3.0
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - release 2.1
     - releases 2.2 and 3.0
   * - ``sts_busy`` and STATUS bit 6 after the last word
     - fall at the third ``fab_clk`` edge after the fifth ``core_clk`` edge that follows the handshake (the fourth at
       the crossing bound), up to two edges before EVENTS shows CB_DONE
     - fall at the seventh edge (the eighth at the bound), no earlier than the edge at which ``sts_irq`` rises for
       the last covered event and no later than the fifth edge after EVENTS shows it
   * - events covered by busy
     - none
     - CB_DONE with CB_COUNT counting it, CB_SHORT, CB_DROPPED, DESC_DROPPED also on an idle block, and CB_LONG
       where the extra beat comes before the last word leaves
   * - ``sts_busy`` after a dropped descriptor on an idle block
     - falls at the third ``fab_clk`` edge after the one that takes the read pointer, one edge before DESC_DROPPED
       shows or at the same edge
     - falls three to five edges after DESC_DROPPED shows
   * - ``sts_busy`` rise after a PUSH, at a core reset and during a fabric reset
     - high from edge P + 1, low no later than 6 ``fab_clk`` cycles after a core reset's edge R, low through the
       first cycle after a fabric reset's edge E
     - unchanged
   * - CB_COUNT
     - cleared by either reset (the specification's register map said by a core reset only)
     - unchanged, the specification corrected
   * - software rule for the end of work
     - wait for CB_DONE or for CB_COUNT to change, never for busy
     - busy falling may be taken as the end of the work (section Waiting for codeblocks)

Ports and registers against release 2.0
=======================================

Release 2.1 has release 2.0's ports, pins, register map and cycle counts on the LLR ports. What differs lies at the
crossings between the two clocks, where release 2.0 could show a reader in the fabric domain a state that the interface
description does not allow. The interface description gives the exact figures (sections Events, Core reset and Fabric
reset). The grade's testbench checks the busy, CB_COUNT and EVENTS rows at every ``fab_clk`` phase in 25 ps steps over a
core period at both periods.

.. list-table:: Differences at the ports and registers, release 2.0 against release 2.1
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - release 2.0
     - release 2.1
   * - ``sts_busy`` and STATUS bit 6 over the pop that binds a descriptor to a first beat on an idle block, and at
       the bind after a dropped descriptor
     - low for one ``fab_clk`` cycle at some phases while the codeblock accumulates, with STATUS level 0
     - high without a gap from the PUSH to the last word of the last queued codeblock, at every phase
   * - ``sts_busy`` rise after a PUSH
     - high from edge P + 1, where edge P completes the PUSH
     - unchanged, now stated exactly
   * - ``sts_busy`` fall where a pop of a dropped descriptor empties the queue with the core idle
     - in the cycle after the fabric domain sees the queue level fall to 0
     - one ``fab_clk`` edge later
   * - ``sts_busy`` at a core reset with descriptors queued
     - falls as the queue level is forced to 0
     - one ``fab_clk`` cycle later, low no later than 6 ``fab_clk`` cycles after edge R
   * - CB_COUNT at a core reset
     - could read a third value between its old value and 0 (2, then 5, then 0 after a fabric reset)
     - reads its old value, then 0 from no later than 4 ``fab_clk`` cycles after edge R, and 0 while the fabric
       domain sees the core in reset
   * - the core's event counts at a core reset
     - drop one core cycle after the reset register, a lead that the crossing bound and the skew can take, so a false
       CB_DROPPED, CB_SHORT, CB_LONG or DESC_DROPPED with a stale tag was possible
     - drop two core cycles after it (core edge R + 2), so no false event
   * - EVENTS and ERROR_TAG after a fabric reset
     - cleared through edge E, so a codeblock counted in the reset's last cycle could set CB_DONE while CB_COUNT read
       0
     - cleared through edge E + 1, events show from E + 2, and CB_COUNT counts exactly the CB_DONE events shown

Directed simulation showed the gap in busy, the third value of CB_COUNT and the CB_DONE after a fabric reset on release
2.0's RTL, and the grade's testbench runs for them fail there at both periods. The false event of the core's counts
needs a crossing at its bound, which zero-delay simulation never takes. It rests on the inequality in the specification
(section Crossing rules), and a delayed build of the testbench, which holds back the core's busy and reset copy by one
core period plus 160 ps, catches counts that drop with a lead of one cycle only. Release 2.1 added three registers for
these fixes (``u_ahb_regs.queued_q``, ``u_ahb_regs.events_hold`` and ``u_event_sync.count_rst``), which are not visible
at the ports and matter only to a parent that probes the netlist or reads scan data by name.

Against release 1.1, release 2.0 changed the clock period and the logic right behind the LLR pins, and every later
release keeps all of it. The input FIFO still takes 131 beats from empty and ``llr_in_ready`` is high again in the 257th
cycle after a core reset, as in release 1.1. Each word of a codeblock is offered in cycle S + 7 after ``drain_start``
and CB_DONE is set one core cycle later than in release 1.1, because the drain's set-up sums and its busy each take a
cycle more. Every LLR input pin goes straight into a flip-flop, and every decoder output comes straight from one. A
parent that moves from release 1.1 takes these differences as well, and the interface description gives the exact
figures (sections LLR input, Decoder output and Resets).

Scan
====

The block is full scan with 16 chains that never leave their clock domain. Chains 0 to 13 (``scan_in[13:0]`` to
``scan_out[13:0]``) run on ``core_clk`` and chains 14 and 15 on ``fab_clk``, with balanced lengths within each clock.
``scan_en`` high shifts every chain and opens every clock gate through its test enable. Shifting runs at 10 ns on both
clocks, and the ``shift`` SDC gives its budgets. ``scan_en`` reaches its flops through a buffer tree timed at the shift
period, so it must change only between shift and capture and not at the functional clock rate.

.. table:: Scan chains, layout-02 (``make scan-sim``)

   ===================  ============  ===========  =======  ============
   chains               clock         flops        inverts  spare flops
   ===================  ============  ===========  =======  ============
   0 and 7              ``core_clk``  798 each     no       16 and 6
   1 to 6 and 8 to 13   ``core_clk``  799 each     yes      2 to 12
   14                   ``fab_clk``   529          yes      16
   15                   ``fab_clk``   530          no       4
   ===================  ============  ===========  =======  ============

The chains hold 12,243 flops, 10 more than in release 2.2, whose chains held 799 flops each on ``core_clk`` and 523
and 524 on ``fab_clk``. The six added spare flip-flops and the four busy hold registers, which release 2.2 built from
spare flip-flops, make the difference. The chains are stitched again by place in the new layout, so test patterns of
release 2.2 do not fit release 3.0 and must be generated again from its netlist. A spare flip-flop captures 0 from its
tied D in every capture cycle. We counted the spare flip-flops of each chain from the scan nets of the final DEF. A
chain inverts its data when its length is odd, because it passes through inverting scan outputs. The stitch
(``3_2_scan_stitch.log`` of the flow) and the shift simulation agree on every length. ``make scan-sim`` shifts a
pattern through every chain of the final netlist and lists each chain's length and whether it inverts.

Spare cells
===========

Release 3.0 carries 587 spare cells in 51 groups in its base layers, 1.14% of the 51,399 synthesized cells, so that a
functional fix after the parent has frozen release 3.0's base layers can be made by rewiring metal alone. No spare is
used. The specification draws the grid from the floorplan (section Release 3.0). What a parent needs to know is short:

* Every spare is named ``spare_gNN_<cell>`` (``spare_g07_nand2``, for example), and each group's tie net is
  ``spare_gNN_low``. The final DEF holds every spare as FIXED, and the netlist holds all 587.
* A group has two scan flip-flops, two inverters, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2, a tie-low cell and, in
  26 of the 51 groups, a clock gate. Logic spares have their inputs tied low and their outputs open, and the clock
  gates are tied too. No row site lies more than 22.0 um from a group, and every register lies within 21.6 um
  (``core_clk``) or 19.9 um (``fab_clk``) of a group of its own clock.
* The 102 spare flip-flops are clocked like the registers around them (82 on ``core_clk``, 20 on ``fab_clk``), have D
  tied low and sit in the scan chains of their clock (section Scan). They are clock tree sinks, so an ECO flop is
  already clocked and scannable.
* The spares lie under the abstract's blockage and add nothing at the ports. Their inputs are tied, so of all of them
  only the flip-flops' clock pins switch. The layout holds 84,763 cells, and cells, taps and macros fill 70.30% of the
  core (release 2.2: 84,498 cells and 61.55%).

A metal-only ECO on release 3.0 keeps the base layers, the outline, the pins and their order, and freezes the supply
mesh on M8 and M9 with the V7 and V8 vias, so it rewires M1 to M7 only, as ECO 2 did on release 2.1. The parent keeps
its LEF abstract and grid connection, and takes new GDS, netlist, SPEF, Liberty and SDC views from the ECO, which is
signed off at both grades on its own.

Differences from release 2.2
============================

The table lists every difference that a parent can see at the block's boundary. The pin places were read from both
abstracts, the supply straps from both LEF files, the timing figures from both releases' views and reports, and the
spare cells from both final DEFs.

.. list-table:: Release 3.0 against release 2.2 at the boundary
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 2.2
     - release 3.0
   * - die
     - 279.18 x 141.75 um, 39,574 um2
     - 261.36 x 132.84 um, 34,719 um2 (12.3% less)
   * - core and margins
     - 274.86 x 137.43 um, 2.16 um on each side
     - 257.04 x 128.52 um, 2.16 um on each side
   * - pin names, directions, sides, layers, order and shapes
     - 402 pins, 400 of them signals, on M4 (west, east) and M5 (south), each 0.024 x 0.084 um
     - unchanged (``make pin-compare``)
   * - ``core_clk``, ``core_rst_n`` and scan pins (south)
     - x = 2.03 and 2.51 um, scan pins 6.20 to 19.02 um
     - unchanged
   * - ``fab_clk``, ``fab_rst_n`` (south)
     - x = 67.79 and 68.32 um
     - x = 63.37 and 63.85 um, 4.42 and 4.46 um further west
   * - AHB-Lite pins (south)
     - x = 70.00 to 102.40 um
     - x = 65.53 to 97.93 um, 4.46 um further west, same spacing
   * - status pins (south)
     - ``sts_irq`` and ``sts_busy`` at x = 102.83 and 103.21 um
     - x = 98.36 and 98.75 um, 4.46 um further west
   * - LLR input pins (west)
     - y = 43.31 to 98.51 um, about 0.40 um apart
     - y = 38.84 to 94.04 um, 4.46 um lower, same spacing
   * - decoder output pins (east)
     - y = 4.33 to 53.44 um, about 0.35 um apart
     - y = 4.33 to 44.56 um, about 0.29 um apart
   * - supply pins (M9 straps, 1.6 um wide, 20 um pitch)
     - 14 VDD from x = 8.96 um and 14 VSS from x = 5.36 um, y = 2.151 to 139.599 um
     - 13 VDD and 13 VSS at the same x positions (the pair at x = 265.36 and 268.96 um is gone), y = 2.151 to
       130.689 um
   * - blockages in the abstract
     - M1 to M9 and the threshold-voltage layers over the whole outline
     - unchanged
   * - masks
     - release 2.1's base layers with new V1 to V6 and M2 to M7
     - a new set, every layer
   * - function, ports and registers
     - release 2.1's RTL with ECO 2's patch
     - the same sources, no difference at the ports or registers
   * - flip-flops and scan chains
     - 12,233 flops, 799 in each ``core_clk`` chain, 523 and 524 on ``fab_clk``
     - 12,243 flops, 798 or 799 in each ``core_clk`` chain, 529 and 530 on ``fab_clk``, stitched in a new order
   * - Liberty views
     - ``minimum_period`` of ``core_clk`` 798.7 ps (SS) and 503.3 ps (FF), of ``fab_clk`` 1,450.4 and 733.4 ps
     - 793.7 and 505.3 ps, 1,537.5 and 764.7 ps, port arcs as in the next table, the same pins and arc counts
   * - SDC views
     - port delays resolved against ``u_slice2.rdata_q[80]`` (251.2 and 301.6 ps) and
       ``u_desc_queue.entries[1][46]`` (99.7 and 121.8 ps)
     - the same lines with delays resolved against ``u_row_router.beat[102]`` (248.3 and 297.5 ps) and
       ``u_event_sync.g_done[2].u_sync_done_count.meta`` (118.4 and 143.6 ps)
   * - clock insertion and skew at SS
     - ``core_clk`` 313.9 and 33.6 ps, ``fab_clk`` 123.9 and 3.9 ps
     - ``core_clk`` 308.3 and 33.0 ps, ``fab_clk`` 145.7 and 5.5 ps
   * - clock latency in the Liberty views (clock tree paths, rising edge)
     - ``core_clk`` 230.5 to 304.6 ps at SS, 160.2 to 206.8 ps at FF, ``fab_clk`` 91.5 to 114.9 ps at SS, 63.3 to
       76.4 ps at FF
     - ``core_clk`` 225.4 to 298.9 ps at SS, 157.7 to 200.6 ps at FF, ``fab_clk`` 109.9 to 136.5 ps at SS, 76.1 to
       91.0 ps at FF
   * - spare cells
     - 552 in 48 groups, 12 of them used by ECO 2
     - 587 in 51 groups, none used
   * - power, workload
     - 102.9 mW at 833 ps, 94.5 mW at 909 ps
     - 102.43 mW at 833 ps, 94.05 mW at 909 ps
   * - static drop, VDD and VSS
     - 1.45% and 1.51% at 1.2 GHz, 1.33% and 1.38% at 1.1 GHz
     - 1.85% and 1.53% at 1.2 GHz, 1.70% and 1.40% at 1.1 GHz
   * - six instances
     - 6 x 39,574 = 237,444 um2
     - 6 x 34,719 = 208,314 um2, 29,130 um2 less

The next table compares the port arcs of the two releases' Liberty views by interface. A setup or hold figure is the
first entry of the check table, with ideal edges at the pin and at the clock port, and the range runs over every port of
the interface and both edges. A clock-to-output figure is the arc from an ideal clock edge into the constraints' load of
8 fF, from the earliest early arrival to the latest late one. A larger setup, hold or late clock-to-output figure asks
more of the parent.

.. table:: Port arcs of the Liberty views (ps), release 2.2 against release 3.0

   =====================  ===============  =====  ===============  ==============  ===============  ===============
   ports                  arc              count  SS, 2.2          SS, 3.0         FF, 2.2          FF, 3.0
   =====================  ===============  =====  ===============  ==============  ===============  ===============
   ``llr_in_*`` inputs    setup            138    -100.3 to 9.3    -97.9 to 29.9   -102.0 to -42.8  -101.2 to -36.0
   ``llr_in_*`` inputs    hold             138    169.9 to 200.0   123.3 to 188.3  135.4 to 150.0   112.8 to 147.2
   ``llr_in_ready``       clock to output  1      452.2 to 545.4   447.5 to 537.1  280.0 to 323.8   276.9 to 318.7
   ``llr_out_*`` outputs  clock to output  139    349.5 to 505.7   355.4 to 534.2  225.4 to 301.0   225.4 to 321.7
   ``llr_out_ready``      setup            1      -42.8 to -41.1   -27.4 to -16.8  -57.9 to -54.7   -39.0 to -38.4
   ``llr_out_ready``      hold             1      173.3 to 189.2   139.5 to 164.1  130.3 to 141.1   109.4 to 123.3
   ``ahb_*`` inputs       setup            43     12.8 to 240.9    -0.2 to 234.6   -14.6 to 91.5    -23.5 to 83.2
   ``ahb_*`` inputs       hold             43     -32.5 to 66.6    -10.8 to 79.1   5.7 to 51.1      19.5 to 61.8
   ``ahb_*`` outputs      clock to output  32     249.5 to 850.3   329.6 to 924.5  143.3 to 428.6   187.4 to 463.8
   ``sts_*``              clock to output  2      294.2 to 403.3   361.3 to 524.3  163.4 to 207.4   198.5 to 271.1
   ``core_rst_n``         setup            1      -9.8 to -3.9     5.8 to 5.8      -37.1 to -31.8   -40.2 to -35.1
   ``core_rst_n``         hold             1      189.6 to 203.4   139.3 to 148.9  136.2 to 142.9   117.1 to 123.3
   ``fab_rst_n``          setup            1      20.9 to 31.0     17.1 to 29.6    -8.9 to -2.5     -16.2 to -9.5
   ``fab_rst_n``          hold             1      29.4 to 44.5     36.8 to 53.1    33.4 to 41.5     42.9 to 50.5
   ``scan_in[13:0]``      setup            14     -103.9 to -37.8  -79.1 to -20.0  -99.9 to -58.0   -85.2 to -49.3
   ``scan_in[13:0]``      hold             14     136.2 to 197.8   118.7 to 182.0  106.8 to 151.8   99.0 to 139.2
   ``scan_in[15:14]``     setup            2      13.1 to 29.4     14.9 to 39.0    -11.9 to -6.7    -14.9 to -6.7
   ``scan_in[15:14]``     hold             2      29.9 to 49.7     32.2 to 48.4    33.5 to 47.2     36.1 to 53.0
   ``scan_out[13:0]``     clock to output  14     388.2 to 553.3   393.5 to 573.1  243.6 to 333.3   245.4 to 335.7
   ``scan_out[15:14]``    clock to output  2      295.1 to 411.9   241.7 to 479.8  163.8 to 214.2   142.8 to 252.3
   =====================  ===============  =====  ===============  ==============  ===============  ===============

At SS the views grew stricter for the parent at the LLR input's setup (by 20.6 ps, at ``llr_in_valid``), at the
decoder output's late arrival (28.5 ps, at ``llr_out_valid``), at the AHB-Lite outputs (74.2 ps) and at the status
outputs (121.0 ps). The hold checks eased at the ``core_clk`` inputs and grew stricter at the AHB-Lite inputs (12.5 ps)
and at ``fab_rst_n`` (8.6 ps). The AHB-Lite and status outputs keep more than 359 ps of setup slack at SS under the
hand-off SDC (section Port timing).

A parent that takes release 3.0 in place of release 2.2 must check again:

* the slot of each of the six instances for the new outline, and pin access on the parent's track grid at the new pin
  places,
* the grid connection to 13 straps of each supply on each instance,
* its timing with the new Liberty and SDC views, and its clock tree balanced against the new arrivals, above all the
  ``fab_clk`` side, which now sees the edge about 20 ps later (section Clocks),
* its share of the static drop against release 3.0's figures, and the supply current of six instances,
* test patterns, generated again from release 3.0's netlist for the new chains,
* DRC and LVS with the new GDS, in which the macros are empty cells as before.

Software, the register map and the parent's logic that reads ``sts_busy`` and ``sts_irq`` need no change.

Descriptor rules for software
=============================

Software stages a descriptor in the DESC registers and pushes it with a write to PUSH (interface description, section
Registers). Only 32-bit accesses are taken. The block refuses a push with an ERROR response and sets DESC_REFUSED unless
every rule below holds, and also when the queue holds eight descriptors or while STATUS bit 5 (core ready) is low during
a core reset and its sweep.

.. table:: Rules for each descriptor

   ======  =========================================================  ================
   field   rule                                                       checked at push
   ======  =========================================================  ================
   tag     one more, modulo 256, than the previous descriptor's tag   no
   E       a multiple of Qm, from Qm to 131,071                       yes
   Qm      2, 4, 6 or 8                                               yes
   k0      below Ncb                                                  yes
   Ncb     from 128 to 12,672                                         yes
   filler  start + length at most Ncb, and Ncb - filler length of     yes
           at least 128
   Zc      2 to 384                                                   yes
   ======  =========================================================  ================

The block binds a codeblock to the head descriptor by tag, discards the older of the two when the tags differ, and
assumes that fewer than 128 codeblocks or descriptors are missing in a row (specification, section Tags). The demapper
must therefore tag the codeblocks in the same sequence as software tags the descriptors. Beats may arrive before their
descriptor and wait in the input FIFO, which takes 131 beats. A core reset sets FLUSHED and loses every queued
descriptor and every codeblock inside the block. Software waits for STATUS bit 5 and then pushes again the descriptors
of the codeblocks that are sent again, and the tag rule discards any descriptor whose codeblock never comes.

Waiting for codeblocks
======================

Since release 2.2, software and the parent's logic may take ``sts_busy`` or STATUS bit 6 falling as the end of the work
that made the block busy. By the first ``fab_clk`` edge that samples busy low, EVENTS shows every covered event of that
work, CB_COUNT counts its codeblocks, and ``sts_irq`` is high for any covered event enabled in IRQ_ENABLE. A sequencer
in the parent that waits for ``sts_busy`` low and then reads CB_COUNT, or samples ``sts_irq`` at the same edge, sees
the codeblock as done. The covered events are CB_DONE, CB_SHORT, CB_DROPPED, DESC_DROPPED and, where the extra beat
comes before the codeblock's last word leaves, CB_LONG. For example, after the last word of the last queued codeblock
``sts_busy`` falls at the seventh ``fab_clk`` edge after the fifth ``core_clk`` edge, within about 22 ns after the
handshake at 833 ps, and one to three edges after EVENTS shows CB_DONE.

Three cases are not covered. An extra beat after the drain has ended raises CB_LONG on an idle block at any later
time, with busy low. Work cut off by a core reset reports nothing, and a codeblock whose last word was taken in the 10
ns before the core reset can show CB_DONE as late as the edge at which busy falls. Work that ends in the last 11 ns or
so of a fabric reset shows CB_DONE at edge E + 2 or E + 3 with busy low, because the reset holds busy low and ends the
hold. Software that also runs on release 2.1 or 2.0, where busy can fall up to two cycles before CB_DONE shows, waits
for CB_DONE or for CB_COUNT to change instead, which releases 2.2 and 3.0 allow as well. CB_COUNT counts a codeblock
no later than EVENTS shows its CB_DONE, so either one can be polled.

Long codeblocks
===============

The block reports a codeblock that gets more beats than its descriptor asks for, as release 1.1 did. The codeblock is
complete after ceil(E/Qm/2) beats and is drained as usual, and the block discards every further beat up to the next beat
with ``llr_in_first``. The first of these sets CB_LONG (EVENTS bit 6, passed to ``sts_irq`` by IRQ_ENABLE bit 6) and
writes the codeblock's tag to ERROR_TAG[7:0]. For example, a descriptor with E = 1,024 at Qm = 8 asks for 64 beats. If
the demapper sends 80, the decoder gets the codeblock of the first 64 beats, beat 65 sets CB_LONG, and beats 66 to 80
are discarded without another event. The output looks normal, so CB_LONG is the only sign that the demapper and the
descriptor disagree on E or Qm, and software should treat that codeblock as it treats one closed short (CB_SHORT).
ERROR_TAG[7:0] is shared with CB_SHORT and CB_DROPPED, and holds the tag of the latest of these events in the order in
which the core met them.

The order of CB_LONG and the same codeblock's CB_DONE is free (interface description, section Requests that meet).
CB_LONG follows the first extra beat whenever it arrives, before the last word leaves or long after, so a CB_DONE does
not mean that its codeblock had the right length. CB_LONG is set no later than the CB_DONE of the next codeblock bound,
so software that must know waits for that CB_DONE before it trusts a codeblock. The last codeblock before a pause stays
open to CB_LONG until the next first beat arrives. Beats of a dropped codeblock, beats after a core reset and beats with
no codeblock bound raise nothing. Release 1.0 discards extra beats without an event, and bit 6 of its EVENTS and
IRQ_ENABLE reads 0.

What rests on typical-only SRAM views
=====================================

The kit gives ``fakeram_256x128`` and ``fakeregfile_128x64`` one typical Liberty view and no layout. The following
therefore rest on that view or on stated figures, and are estimates:

* setup and hold of every path into and out of the eight banks and the two FIFO macros, at both corners, where the
  macros get 10% early and late (and 4% aging at SS) on their typical delays,
* the macros' clock pins in the tree (232.5 ps early to 285.9 ps late at SS on layout-02) and their load on it,
* the ``minimum_period`` of both clocks in the Liberty views, which takes the internal paths through the macros too,
* power and the static drop, which take 3.82 mW per bank and 1.64 mW per FIFO macro at 1.2 GHz and 3.5 and 1.5 mW at
  1.1 GHz,
* the GDS, which holds the macros as empty cells named ``fakeram_256x128`` and ``fakeregfile_128x64``, so that the
  parent's DRC and LVS see nothing inside them until real layouts are merged under those names.

No port arc passes through a macro, because every port is registered inside the block. Simulation uses the project's own
models of both macros (``tb/models``), not the kit's.

Six instances
=============

The same views serve all six instances, which take 6 x 34,719 = 208,314 um2 of die against 237,444 um2 with release
2.2. The instances share nothing inside. Each has its own AHB-Lite select on the fabric bus, its own interrupt and busy
outputs, its own LLR input from its pipeline's demapper and its own output to its decoder. Each takes ``core_clk`` at
its own southwest corner and its own share of the parent's drop budget, and its reset pins act on that instance alone.

Views read for these notes
==========================

We read every view of layout-02 as ``make handoff`` wrote it in ``build/flow/final`` (final DEF sha256 dad0e91c, LEF
552fce1a, slow Liberty 350e2227, fast Liberty 000d8677, netlist e78181d7, GDS a0cec2b4, both SPEF 97f73cbc, SDC
9c74de3b at 1.2 GHz, d3218e67 at 1.1 GHz and 12468677 for ``shift``), the flow's final report, and the project's own
reports that ``make reports`` wrote on the same layout into ``build/reports``. Release 2.2's views and reports are
those of the release run release-2.2 (final DEF aa408c9f, LEF f0751361, slow Liberty a3840892, fast Liberty 7d1cf52f,
netlist 9e66847a, GDS 2a609a2d, both SPEF bc7dc209, SDC a3dceb0e, 0ed8bd8e and 7e3a4eff), with its sign-off reports of
both grades for the power and the drop. The abstract that ``make release22-rebuild`` wrote in ``build/release22`` is
the same file as that run's (f0751361).

.. list-table:: What was read and checked in each view
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - checked
     - found
   * - SDC, three files
     - The headers of both releases' files, the port delays of sample ports against their budgets, the two functional
       SDC against each other, the lines other than port delays against release 2.2's, and the port offset report of
       ``make port-offset`` with the hand-off sessions behind it.
     - The functional SDC differ only in the period, the half-period budgets of ``core_rst_n``, ``scan_en`` and the
       ``core_clk`` scan ports, and the ``set_max_delay`` of the two crossing directions. Apart from the port delays,
       the lines are release 2.2's. No port reads looser than under the block's constraints.
   * - LEF abstract
     - ``make pin-compare`` against release 2.2's abstract, run by us on the built files. The pin places and the
       supply straps of both abstracts, read by a script of our own, and both files compared line by line.
     - Passed (402 pins, same names, sides, layers and order). 426 pin shapes against 428, the difference being the
       pair of M9 straps that no longer fits. The files differ only in SIZE and in coordinates.
   * - Liberty, SS and FF
     - The view sessions' logs, every port arc and the clock arcs of both releases' views, read by a script of our
       own, and the report of ``make view-check``.
     - 768 delay tables scaled to the derated arrivals and no check table raised at either corner, the same 400
       signal pins and arc counts as release 2.2 (200 setup, 200 hold, 380 clock to output), the figures of the tables
       above. The view check passed.
   * - trunk report
     - The clock report, the slew report in both modes at SS, FF and TT, and the threshold report.
     - The figures of section Clocks. No clock or data pin is over its slew limit (worst 45.6 ps on a ``core_clk``
       pin, 39.7 ps on a ``fab_clk`` pin and 73.1 ps on a data pin, all at SS), and SLVT cells are 7.9% of 84,763.
   * - netlist, DEF, SPEF
     - The scan chains with ``make scan-sim``, the spare cells in the final DEF and netlist, every net of both final
       DEFs for a spare pin joined to anything but its tie, clock or scan nets, both resets from X with ``make
       xreset-sim`` on the RTL and the netlist, and the SPEF's header and units.
     - Every chain shifted, with the lengths and inversions given under Scan. 587 spare cells in 51 groups, all FIXED
       and all on their ties. The same trace finds ECO 2's 12 used spares on release 2.2's DEF. Neither the RTL nor
       the netlist had an unknown control output in 800 samples after the resets. The two SPEF are the same file.
   * - RTL
     - The 19 source files against those of release 2.2's patched copy as the release run built it.
     - Equal byte for byte.

We ran ``make pin-compare`` and the reading scripts in a scratch folder. Every other report was read as the build wrote
it, and none was run again.

Not read or not checked by us: the sign-off of either grade on layout-02, which gives the power and the drop above and
the block's own slack at 909 ps, the GDS (the sign-off's DRC and LVS read it), ``make fold-equiv`` (the landing checks
run it), the views at TT, the netlist's function (equivalence and gate-level simulation are the sign-off's), the
parasitics against another extractor, the written SDC at FF (the FF column of the slack table uses the view check's
delays resolved at FF), the view check at 909 ps, the pin access and grid connection in a trial parent with release
3.0's abstract, the Liberty views in a parent's own timing beyond the wrapper of ``make view-check``, the paths behind
the port slack changes other than ``llr_out_valid``, a gate-level simulation of the netlist with delays, and a whole
parent flow.
