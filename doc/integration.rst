===============================
pusch_drm: integration notes
===============================

``pusch_drm`` is a hard block on ASAP7 with two clocks, ``core_clk`` at 1.2 GHz or 1.1 GHz by grade and ``fab_clk`` at
400 MHz, an LLR input on its west edge, the decoder output on its east edge, and an AHB-Lite slave with status and scan
on its south edge. The processor carries six instances of it, one per PUSCH pipeline. What the block does at its ports
and registers is in the interface description, and the reasons are in the specification.

These notes describe release 3.1, the low-power derivative of release 3.0. Release 3.1 has release 3.0's function at
every port in every cycle. Its sources add 33 clock gates on register groups that the workload enables seldom, and its
clock tree takes no leaf buffer larger than BUFx8 (specification, section Release 3.1), so the standard cells draw
less power. The layout was built again from synthesis in release 3.0's outline, floorplan, grid, spare grid and scan
plan. Release 3.1 drops into release 3.0's slot. Its LEF abstract is release 3.0's file byte for byte, so the die of
261.36 x 132.84 um, the pins (names, sides, layers, order and positions), the supply straps and the parent's grid
connection stay as they are. The clocks, the modes, the 16 scan chains and the port budgets are release 3.0's. The
GDS, netlist, SPEF, Liberty and SDC views are new, because every timing figure of the new layout moved. The layout is
built at 833 ps and signed off twice, against the limits of the 1.2 GHz grade (``core_clk`` at 833 ps) and against
those of the 1.1 GHz grade (``core_clk`` at 909 ps), so both processors take the same views. Section Differences from
release 3.0 lists every difference at the block's boundary.

The figures of release 3.1 were read from the working build of its layout, trial lp-02 (final DEF sha256 7162b59a). They
come from the views that ``make handoff`` wrote in ``build/flow/final``, the flow's final report and the project's own
reports of the same layout (``make reports``), all written by the record run of ``make signoff`` on lp-02, run
release-3.1. Figures of release 3.0 come from its release run, release-3.0 (final DEF dad0e91c, the layout that the
notes of release 3.0 call layout-02), and the views and reports that this run wrote. The static drop and the power are
in no view and come from the sign-off of each grade. On lp-02 ``make signoff`` gave SIGNOFF PASS at both grades (29
checks each), and its other parts passed too: the grade's testbench and its delayed build, the project's reports, the
region and power reports, the trace comparison and the pin comparison.

Views
=====

``make handoff`` writes every view below into ``build/flow/final``, building the final layout first where it is
missing. Each view also has a target of its own (``make gds``, ``lef``, ``lib``, ``netlist``, ``spef``, ``sdc``).
``make reports`` writes the project's own reports of the layout into ``build/reports``, the clock report among them.
``make signoff`` builds the layout and its views, rebuilds release 3.0 from its release commit 4ba549e (``make
release30-rebuild``, which checks its final DEF against its hash), signs off both grades
(``signoff/pusch_drm_lowpower_1200mhz.toml`` and ``signoff/pusch_drm_lowpower.toml``), and runs the grade's own
testbench in its plain and delayed builds, the project's reports, the region report, the power report of the final
layout, the comparison of every port with release 3.0's sources (``make trace-compare``) and the pin comparison with
release 3.0's abstract (``make pin-compare``).

.. table:: Delivered views of release 3.1

   ==================  ==============================  =====================================================
   view                file                            contents
   ==================  ==============================  =====================================================
   GDS                 ``pusch_drm.gds``               final layout, with the bank and FIFO macros as empty
                                                       cells because the kit's ``fakeram_256x128`` and
                                                       ``fakeregfile_128x64`` have no layout
   LEF abstract        ``pusch_drm.lef``               outline, signal pins, ``core_clk`` and ``fab_clk`` as
                                                       clock pins (``USE CLOCK``), the M9 supply straps, and
                                                       M1 to M9 blocked over the whole outline, the same file
                                                       as release 3.0's
   Liberty             ``pusch_drm.slow.lib``,         one view per corner, ``slow`` (SS) and ``fast`` (FF),
                       ``pusch_drm.fast.lib``          each written in a session of its own from the
                                                       functional constraints, with their derates in every
                                                       arc and a margin of 1.5 ps on every setup and hold
                                                       check, timing only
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
the ``core_clk`` scan ports, and the ``set_max_delay`` of the crossings, which is one core period. Apart from the port
delays, every line of the three SDC views is release 3.0's. The Liberty views carry no port budget and serve both
grades. Their ``minimum_period`` of ``core_clk`` is 800.3 ps at SS and 482.3 ps at FF, below both periods, and that of
``fab_clk`` 1,412.2 ps and 712.1 ps.

``make final-report`` writes the final report of the layout (``build/flow/reports/final/figures.txt``) and prints the
trunk wire of both clocks on M6 and M7 from the final DEF. Times are in ps and loads in fF in the SDC and Liberty views,
and in ns and pF in the SPEF.

Outline and pins
================

The die is 261.36 x 132.84 um, around a core of 257.04 x 128.52 um with 2.16 um on each side for the pins and the power
grid. The specification derives the outline from the floorplan (section Release 3.0). The bank row fills the north
part of the core, flush with its east edge, so the north edge has no pins. Release 3.1 keeps all of it.

.. table:: Pins of releases 3.0 and 3.1 (x and y of the pin's centre from the southwest corner of the die)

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
a violation at x = 25.008 um, but found no access to the M5 pins at x = 25.000 um. The abstract of releases 3.0 and 3.1
has not been tried in a parent. Signals use M1 to M7 inside the block, and the abstract blocks M1 to M9 over the whole
outline, so the parent routes no signal over the block.

``make pin-compare`` reads release 3.0's abstract, which ``make release30-rebuild`` rebuilds from commit 4ba549e, and
holds every pin of release 3.1's abstract to it by name, side, layer and order along each side. On lp-02 the comparison
passed with 402 pins (139 west, 121 south, 140 east and none north), and the two abstracts are the same file (sha256
552fce1a).

Clocks
======

``core_clk`` enters at the southwest corner, where the processor's spine ends, and ``fab_clk`` enters on the south edge
beside the AHB-Lite pins. The two clocks are asynchronous, and every crossing between them is inside the block.
``core_clk`` runs at 833 ps in the 1.2 GHz grade and at 909 ps in the 1.1 GHz grade, and both clocks run at 10 ns in the
``shift`` mode. The tree is built once, at 833 ps, and the figures below hold for both grades.

The ``core_clk`` tree is release 3.0's: a trunk of placed buffers on M6 along the middle of the south strip, M7 branches
in the four slice channels (x = 79.5, 131.1, 182.7 and 234.4 um) and in two columns of the west region (x = 29.1 and
46.1 um), and 36 taps on the branches with the tree builder's leaf level below them. The tree builder now takes BUFx4,
BUFx6f and BUFx8 only. It placed 911 buffers in the two trees of lp-02, where release 3.0 had 759, 411 of them BUFx12f
or BUFx16f. The clock pins of the eight banks and the two FIFO macros each hang on a buffer of their own, fed from the
branch ahead of the nearest tap and balanced 15 ps ahead of the latest taps. ``fab_clk`` has a short trunk from its pin
to four taps. The clock script copies the 33 new gates tap by tap like release 3.0's 67, and the registers behind them
are sinks of the tree like any other. With those copies the final layout holds 560 clock gates outside the spare cells,
against 390 in release 3.0. The 102 spare flip-flops are sinks of the register tree as before, 82 on ``core_clk`` and 20
on ``fab_clk``.

.. table:: Clock trees at SS with aging and OCV, release 3.0 (run release-3.0) and release 3.1 (run release-3.1 on
   lp-02)

   ===================================  ============  ============  ============  ============  ============
   figure                               ``core_clk``  ``core_clk``  ``fab_clk``   ``fab_clk``   source
                                        release 3.0   release 3.1   release 3.0   release 3.1
   ===================================  ============  ============  ============  ============  ============
   register and macro clock pins        11,196        11,196        1,059         1,059         clock report
   insertion delay, limit 350 ps        308.3 ps      325.7 ps      145.7 ps      155.3 ps      clock report
   skew, limit 80 ps                    33.0 ps       28.7 ps       5.5 ps        13.8 ps       clock report
   latency skew                         69.5 ps       76.7 ps       28.8 ps       40.2 ps       final report
   timer's setup skew                   96.4 ps       99.9 ps       92.3 ps       125.5 ps      clock report
   mean arrival at the registers, SS    272.9 ps      287.1 ps      131.0 ps      134.2 ps      SDC header
   reference register of the SDC views  248.3 to      260.7 to      118.4 to      120.1 to      SDC header
                                        297.5 ps      313.5 ps      143.6 ps      148.2 ps
   the same register at FF              171.0 to      177.5 to      81.1 to       81.0 to       view check
                                        197.4 ps      205.1 ps      94.0 ps       93.3 ps
   macro clock pins, early to late      232.5 to      252.0 to                                  final report
                                        285.9 ps      306.7 ps
   trunk wire on M6 and M7, limit 90%   95.1%         92.0%         98.4%         95.1%         clock report
   ===================================  ============  ============  ============  ============  ============

The insertion delay is the latest arrival of the rising edge at a register or macro clock pin, and the skew is the
latest minus the earliest of those arrivals, all taken late at SS with the aging and OCV derates. That spread is the
figure held to 80 ps. The timer's own figures answer other questions and come out larger. The final report's latency
skew sets the latest late arrival against the earliest early one, and ``report_clock_skew`` works on launch and capture
pairs, adds the setup uncertainty and takes back the common path. The mean arrival, which takes each register midway
between its early and late arrival, is the one that the SDC views name in their header.

The ``core_clk`` insertion rose by 17.4 ps to 325.7 ps, 24.3 ps under the limit, and its skew fell by 4.3 ps. The
smaller leaf buffers are slower, and on release 3.0's placement they alone moved the taps' latest arrival from 314.8 to
326.4 ps (specification, section Leaf buffers). The latest sink is a slice register (``u_slice1.contrib_q[4]``) and the
earliest a bank's clock pin. ``fab_clk`` rose by 9.6 ps and its skew by 8.3 ps, with a trunk of 416.7 um against 503.1
um. Both ends of its spread are descriptor queue entries behind the new entry gates
(``u_desc_queue.g_entry[6].entry[39]`` latest, ``u_desc_queue.g_entry[2].entry[70]`` earliest). We did not trace the
rise further. The trunk share on M6 and M7 fell by about 3 points on both clocks. The ``core_clk`` trunk now counts 311
nets against 223, most of the new ones in the balance chains ahead of the taps and the macro clock buffers and in the
tree builder's levels above the leaf nets, and its wire on M2 to M5 grew from 189.8 to 309.4 um. Both shares stay above
the limit of 90%.

.. table:: Trunk wire by layer (um), clock nets above the leaf nets, runs release-3.0 and release-3.1

   ============  =======  =====  =====  =====  =====  ======  ======  ======
   clock         release  M2     M3     M4     M5     M6      M7      total
   ============  =======  =====  =====  =====  =====  ======  ======  ======
   ``core_clk``  3.0      59.0   64.8   30.2   35.8   1951.4  1766.2  3907.4
   ``core_clk``  3.1      98.9   108.7  44.4   57.4   1835.4  1721.2  3865.9
   ``fab_clk``   3.0      2.5    1.6    1.6    2.4    191.6   303.4   503.1
   ``fab_clk``   3.1      7.8    7.1    3.7    1.9    176.5   219.7   416.7
   ============  =======  =====  =====  =====  =====  ======  ======  ======

The port budgets below count from the mean arrival at the block's registers, not from the clock pin. The parent must
therefore balance its own clock tree against the block's insertion, so that its registers that exchange data with the
block see the edge when the block's registers do. For ``core_clk`` that is about 287 ps after the edge at the pin at SS
and about 191 ps at FF, 14.2 ps and 7.1 ps later than in release 3.0, so a parent tree balanced for release 3.0's core
side must be balanced again. For ``fab_clk`` it is about 134 ps at SS and about 87 ps at FF, 3.2 ps later and 0.4 ps
earlier than in release 3.0. The Liberty views give the tree as clock tree paths from the clock pin for the rising
edge, 241.8 ps early to 316.3 ps late for ``core_clk`` and 108.1 ps to 146.1 ps for ``fab_clk`` at SS with an ideal
edge at the pin.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks at the pins, timed like data with
half a period outside the block. The parent drives each from a register of its own clock. Either reset must be held low
for at least 16 ``fab_clk`` cycles (40 ns), which is 48 ``core_clk`` cycles at 1.2 GHz and 44 at 1.1 GHz. At power-up
both are applied. The grade's testbench holds the resets for exactly these counts at 833 and 909 ps, which is 20 and 4
ps short of 40 ns (specification, section Minimum length). The new clock gates open for a register group's synchronous
reset as for its enable, so a reset clears exactly what it cleared in release 3.0.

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
the abstract of releases 3.0 and 3.1, which is one file. A parent grid built for release 3.0 fits release 3.1 as it is.

Inside the block the grid is release 3.0's, with followpin rails on M1 and M2, M5 straps, the M8 and M9 mesh and, over
the two FIFO macros, a band of four M8 pairs half-way between the mesh's pairs, joined to M9 and stacked down only to
the FIFO grid's M5 straps (specification, section Release 3.0).

The Liberty views carry timing only, with no power or leakage tables, so the table below is the parent's source for
the block's power. The sign-off of each grade reads the power at TT on the locked workload at that grade's clock, with
the activity of every pin from a simulation of the workload and the layout's parasitics. It gives the macros apart and
splits the standard cells into the clock network (the trees' buffers and the clock gates), the flip-flops and the
other logic. The standard-cell figure is the whole less the macros, the figure that release 3.1's goal holds to
24.5 mW at 1.2 GHz and 22.5 mW at 1.1 GHz.

.. table:: Power on the locked workload at TT by the sign-off of each grade, release 3.0 (run release-3.0) and
   release 3.1 (run release-3.1 on lp-02)

   ======================================  ==========  ==========  ==========  ==========
   figure                                  3.0         3.1         3.0         3.1
                                           1.2 GHz     1.2 GHz     1.1 GHz     1.1 GHz
   ======================================  ==========  ==========  ==========  ==========
   whole block (``power_mw``)              102.43 mW   96.87 mW    94.05 mW    88.92 mW
   macros (``macro_power_mw``)             74.23 mW    74.22 mW    68.12 mW    68.11 mW
   standard cells, the difference          28.20 mW    22.65 mW    25.93 mW    20.81 mW
   clock network (``clock_power_mw``)      12.76 mW    10.96 mW    11.73 mW    10.07 mW
   flip-flops (``sequential_power_mw``)    9.06 mW     5.34 mW     8.34 mW     4.91 mW
   other logic                             6.39 mW     6.35 mW     5.86 mW     5.83 mW
   (``combinational_power_mw``)
   leakage, within the figures above       1.43 mW     1.45 mW     1.43 mW     1.45 mW
   (``leakage_power_mw``)
   ======================================  ==========  ==========  ==========  ==========

At 1.2 GHz the standard cells draw 22.65 mW, 5.55 mW or 20% less than in release 3.0 and 1.85 mW under the goal, and at
1.1 GHz 20.81 mW, 5.13 mW less and 1.69 mW under the goal. Most of the saving is in the flip-flops (3.72 mW at 1.2 GHz),
whose clock pins behind the new gates no longer toggle in most cycles, and in the clock network (1.80 mW), where the
smaller leaf buffers outweigh the new gates' own power. The other logic fell by 0.03 mW, and the macros moved by less
than 0.01 mW.

The flow's own power report of lp-02's final layout (``make power-report``, TT at 833 ps, with the workload simulated
on the final netlist) reads 22.83 mW for the standard cells, 0.18 mW above the sign-off, as its report of release 3.0's
layout read 28.41 mW against 28.20 mW. By that report the leakage is mostly the macros' (1.29 mW), and the standard
cells leak 0.16 mW.

The macro figures rest on configured values, 3.82 mW for each bank and 1.64 mW for each FIFO macro at 1.2 GHz and 3.5
and 1.5 mW at 1.1 GHz, plus the charge that the kit's typical-only macro views give at every macro clock edge. They and
the whole figure are therefore estimates, and so is the static drop below. The macros are clocked as in release 3.0,
so their part hardly moves. The standard-cell figures rest on the kit's typical cell views and on an activity simulated
without cell delays, so glitch power is left out of them.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The sign-off of each grade
feeds every M9 strap as an ideal supply over its whole length and reads the block's drop at 0.7 V with the workload's
power at that grade's clock, macros included at the values above. The parent's share on each rail is 3% less the
block's figure, so it depends on the grade and shrinks at 1.2 GHz.

.. table:: The block's static drop for each instance, VDD and VSS

   =======  ====================================  ====================================
   grade    release 3.0 (release-3.0)             release 3.1 (release-3.1)
   =======  ====================================  ====================================
   1.2 GHz  1.85% (12.9 mV), 1.53% (10.7 mV)      1.74% (12.2 mV), 1.44% (10.1 mV)
   1.1 GHz  1.70% (11.9 mV), 1.40% (9.8 mV)       1.60% (11.2 mV), 1.32% (9.2 mV)
   =======  ====================================  ====================================

Release 3.0 left the parent at least 1.15% on either rail at 1.2 GHz and 1.30% at 1.1 GHz, and release 3.1 leaves it
1.26% and 1.40%, set by VDD at the lower FIFO macro's clock buffer at (22.248, 64.53) um as before. A parent built to
release 3.0's split keeps within it. The drop along the block's own straps between the parent's feed points counts into
the parent's share, because the block was judged with the whole strap held at the supply.

The parent's drop is measured from its bumps to every point of each instance's M9 straps, with all six instances drawing
at once. The sign-off of the 1.2 GHz grade read 96.87 mW for the workload at 833 ps, and that of the 1.1 GHz grade 88.92
mW at 909 ps, against 102.43 mW and 94.05 mW for release 3.0. The current of each instance is its power divided by 0.7
V, about 138 mA at 1.2 GHz against 146 mA for release 3.0, and six instances draw six times that. The block's figures
are estimates, since the SRAM powers are the stated ones and not the macros' own.

Port timing
===========

Each budget is the part of the clock period that lies outside the block, for both directions of its ports, as the
constraints apply it with a BUFx4 driver and a load of 8 fF at each port. The LLR budgets are absolute and stay at 365
and 455 ps in both grades, so at 833 ps the block keeps 468 and 378 ps of the period for itself. The budgets and the
constraints are release 3.0's, which are release 2.2's files unchanged.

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
on the same tree against the same registers, ``u_drain.skid_q[18]`` for ``core_clk`` and
``u_desc_queue.g_entry[6].entry[8]`` for ``fab_clk``, so their LLR and AHB-Lite delays are equal.

.. table:: Port delays resolved at SS with aging and OCV, lp-02, both grades

   ============  ==================  ==============  ========  ==============  ========
   clock         reference register  input -max      input     output -max     output
                 early, late                          -min                      -min
   ============  ==================  ==============  ========  ==============  ========
   ``core_clk``  260.7, 313.5 ps     budget + 313.5  260.7     budget - 260.7  -313.5
   ``fab_clk``   120.1, 148.2 ps     budget + 148.2  120.1     budget - 120.1  -148.2
   ============  ==================  ==============  ========  ==============  ========

For example, data into ``llr_in_data`` must arrive at most 678.5 ps and at least 260.7 ps after the ``core_clk`` edge
at the block's pin in either grade, and ``llr_out_data`` carries an output ``-max`` of 194.3 ps. ``core_rst_n`` gets an
input ``-max`` of 730.0 ps at 833 ps and 768.0 ps at 909 ps. Against release 3.0 (reference register at 248.3 and 297.5
ps) the ``core_clk`` delays moved by 12.4 and 16.0 ps, and the ``fab_clk`` ones (118.4 and 143.6 ps) by 1.7 and 4.6 ps.
Release 3.0's SDC views must therefore not be used with release 3.1.

The written output delays are stricter than the block's constraints, and the input delays are not. In the block's
constraints an output delay counts from the reference register's clock pin, and the timer takes back the early and late
spread of the part of the clock path that the launching register shares with that pin. A number from the clock port has
no such pin, so that credit is lost. The loss is the share of the reference register's spread (52.8 ps on
``core_clk``, 28.1 ps on ``fab_clk``) that lies on the common path. It therefore depends on where the launching
register sits in the tree. ``make port-offset`` times every port on the final layout at SS under the block's
constraints and under each hand-off SDC, and fails where a hand-off SDC reads looser at any port.

.. table:: How much stricter the hand-off SDC is than the block's constraints, by interface, lp-02

   ==========  ============  ======================  =======  ===============  ===============
   interface   clock         ports                   inputs   outputs, setup   outputs, hold
   ==========  ============  ======================  =======  ===============  ===============
   LLR input   ``core_clk``  138 inputs,             0.0 ps   15.1 ps          15.2 ps
                             ``llr_in_ready``
   LLR output  ``core_clk``  ``llr_out_ready``,      0.0 ps   29.1 to 41.0 ps  29.1 to 41.0 ps
                             139 outputs
   AHB-Lite    ``fab_clk``   43 inputs, 32 outputs   0.0 ps   9.8 to 14.4 ps   9.8 to 14.4 ps
   status      ``fab_clk``   ``sts_irq``,                     9.9 ps           9.9 to 14.4 ps
                             ``sts_busy``
   scan        both          16 inputs, 16 outputs   0.0 ps   9.9 to 29.1 ps   9.9 to 29.2 ps
   resets      own clock     ``core_rst_n``,         0.0 ps
                             ``fab_rst_n``
   ==========  ============  ======================  =======  ===============  ===============

The figures are the same with the 1.2 GHz, the 1.1 GHz and the ``shift`` SDC, and ``make port-offset`` passed for all
three. A parent that times the block's outputs with the SDC views therefore gives up at most 15.2 ps at
``llr_in_ready``, 41.0 ps at the decoder output, 14.4 ps at the AHB-Lite slave and status, and 29.2 ps at a scan output
against the block's own timing, on the safe side. In release 3.0 the largest losses were 25.7 ps at ``llr_in_ready``,
15.3 ps at the decoder output, 19.1 ps at the AHB-Lite slave and status and 49.2 ps at a scan output.

The worst port slacks below come from sessions of one corner on the flow's extraction of the final layout, at SS with
each grade's written SDC (the hand-off sessions of ``make port-offset``) and at FF with the same delays resolved against
the tree at FF (the port constraints and block session of ``make view-check``, with 8 ps of hold uncertainty at the
outputs). Hold does not depend on the period, and it came out the same at 833 and 909 ps. We took release 3.0's figures
from the same files of run release-3.0.

.. table:: Worst slack at the ports in ``func``, lp-02 (release 3.0 from run release-3.0)

   ===============================  ==========  ==========  ========  ========  ==============  ===========
   ports                            setup, SS   setup, SS   hold, SS  hold, FF  release 3.0     release 3.0
                                    at 833 ps   at 909 ps                       setup, SS, 833  hold, FF
   ===============================  ==========  ==========  ========  ========  ==============  ===========
   ``llr_in_*`` inputs              97.3 ps     173.3 ps    37.2 ps   14.1 ps   111.8 ps        17.1 ps
   ``llr_in_ready``                 123.5 ps    199.5 ps    160.8 ps  82.3 ps   141.3 ps        76.0 ps
   ``llr_out_*`` outputs            99.1 ps     175.1 ps    50.7 ps   20.6 ps   55.7 ps         23.8 ps
   ``llr_out_ready``                94.8 ps     170.8 ps    44.0 ps   24.2 ps   70.2 ps         40.2 ps
   ``ahb_*`` inputs                 841.8 ps    841.8 ps    26.0 ps   11.3 ps   800.5 ps        17.0 ps
   ``ahb_*``, ``sts_*`` outputs     348.5 ps    348.5 ps    163.7 ps  77.1 ps   359.4 ps        89.1 ps
   ``core_rst_n``                   81.4 ps     119.4 ps    31.3 ps   18.5 ps   90.1 ps         38.3 ps
   ``fab_rst_n``                    1020.7 ps   1020.7 ps   42.9 ps   18.8 ps   1005.4 ps       21.5 ps
   ``scan_in``                      100.3 ps    138.3 ps    45.6 ps   14.8 ps   106.9 ps        19.4 ps
   ``scan_out``                     47.8 ps     85.8 ps     103.6 ps  46.6 ps   55.4 ps         44.0 ps
   ===============================  ==========  ==========  ========  ========  ==============  ===========

The worst LLR input path is still ``llr_in_valid`` through the one multiplexer ahead of the ready register, and the
worst decoder output ``llr_out_valid``. Its register (``u_drain.out_valid_q``) now stands at (239.1, 41.9) um, about
60 um from its pin as x plus y, against about 141 um in release 3.0, and the output gained 43.4 ps of setup.
``llr_out_ready`` gained 24.6 ps, the AHB-Lite inputs 41.3 ps and ``fab_rst_n`` 15.3 ps. Setup at the other ports fell
by 6.6 to 17.8 ps, and hold at FF fell at every port but ``llr_in_ready`` and ``scan_out``, by up to 19.8 ps at
``core_rst_n``. We did not trace those changes path by path. Every port keeps at least 47.8 ps of setup at SS (at
``scan_out[12]``) and 11.3 ps of hold at FF, and the lowest hold at FF is at the AHB-Lite data inputs (11.3 ps,
``ahb_hwdata[23]``) and the LLR data inputs (14.1 ps, ``llr_in_data[44]``).

The flow's final report of lp-02 gives +32.7 ps of setup at SS at 833 ps and +7.7 ps of hold at FF over the whole block,
and its sign-off +37.5 ps at 833 ps, +113.5 ps at 909 ps and +10.46 ps of hold (release 3.0's flow report +39.3 and +9.9
ps, and its sign-off +44.6 ps at 833 ps, +120.6 ps at 909 ps and +9.96 ps of hold). The flow times at 833 ps only.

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
straight into a flip-flop, and on lp-02 the script raised no table at either corner.

``make view-check`` compares both views with the block port by port. It times each view as the only cell of a wrapper
with the constraints' port delays, drivers and loads, each delay resolved to a number against the clock tree at that
corner, and the view's cell at a derate of 1.0. It compares the setup and hold slack of every input edge and the early
and late arrival of every output edge with a session of the block at the same corner on its extracted parasitics, and
fails where a view reads more than 0.1 ps better than the block, or where a figure is missing on either side.
``VIEW_LAYOUT`` names the folder of the layout and its views (``build/flow/final`` by default). A gap below is how much
better the view reads than the block, in slack at an input and in an earlier late arrival or a later early arrival at an
output, so a positive gap is optimistic.

.. table:: Largest gaps of the views against the block (``build/reports/views.txt``), runs release-3.0 and release-3.1

   ====  ============  ===============  ======================================  ======================================
   view  figure        release 3.0      release 3.1, lp-02                      release 3.1, lp-02
                       most optimistic  most optimistic                         most pessimistic
   ====  ============  ===============  ======================================  ======================================
   slow  input setup   -1.35 ps         -1.35 ps (``scan_in[5]`` rise)          -7.08 ps (``ahb_hready`` rise)
   slow  input hold    -0.37 ps         -0.71 ps (``ahb_hwdata[15]`` fall)      -2.13 ps (``ahb_hwdata[2]`` rise)
   slow  output late   -0.24 ps         -0.29 ps (``ahb_hrdata[2]`` rise)       -0.58 ps (``ahb_hrdata[15]`` fall)
   slow  output early  +0.01 ps         +0.01 ps (``scan_out[3]`` rise)         -0.19 ps (``scan_out[10]`` rise)
   fast  input setup   -1.40 ps         -1.40 ps (``scan_in[6]`` rise)          -4.12 ps (``ahb_hready`` rise)
   fast  input hold    -0.54 ps         -0.85 ps (``ahb_hwdata[15]`` fall)      -1.77 ps (``ahb_hwdata[2]`` rise)
   fast  output late   -0.20 ps         -0.20 ps (``scan_out[14]`` fall)        -0.51 ps (``ahb_hrdata[15]`` fall)
   fast  output early  +0.07 ps         +0.04 ps (``scan_out[2]`` rise)         -0.12 ps (``llr_in_ready`` fall)
   ====  ============  ===============  ======================================  ======================================

The views pass the check at 400 input and 380 output edges at each corner. The eight ports without an arc in the views
have no path in the block either. A parent gives up at most 7.1 ps of setup and 2.1 ps of hold at an input against the
block's own timing. The check times the views in the ``func`` mode at 833 ps. It was not run at 909 ps, where the views
are the same files.

Ports and registers
===================

Release 3.1 has release 3.0's ports, register map and cycle counts, and every port carries release 3.0's value in every
cycle. A new gate stops the clock of its registers only in cycles in which release 3.0's enable and synchronous reset
would have left every one of them as it was (specification, section Clock gates). Two checks hold the sources to release
3.0's (specification, section Proof against release 3.0). ``make release30-equiv`` proves each changed unit and then the
whole design equal to the sources of commit 4ba549e, both ways, with ``scan_en`` low. ``make trace-compare`` runs the
locked testbench's workload and the grade testbench's runs at 833 and 909 ps on both sources, writes every port at every
rising edge of its clock, and compares the traces line for line, the values that the interfaces leave free included. On
lp-02's ``make signoff`` all 42 runs were equal to release 3.0's (7,495,716 lines compared). Neither software nor the
parent's logic can see a difference, and the interface description covers both releases.

Apart from the gates, only some register names differ, in four groups whose arrays are written on several gated clocks,
so each entry is now a register of its own: the input FIFO's first flags and tags (``u_llr_in_fifo.g_entry[i].first``
and ``.tag``), its output queue (``u_llr_in_fifo.queue_head``, ``queue_second`` and ``queue_third``) and the descriptor
queue's entries (``u_desc_queue.g_entry[i].entry``). Every other register keeps release 3.0's name. That matters only to
a parent that probes the netlist or reads scan data by name. A parent that moves from release 2.1 or 2.0 takes the
differences of the two sections below as well.

Ports and registers against release 2.1
=======================================

Release 2.2, and so releases 3.0 and 3.1, have release 2.1's ports, pins, register map and cycle counts, apart from
the fall of busy. The interface description gives the exact figures (section Events). The grade's testbench checks the
new order at every 25 ps position of a ``fab_clk`` period at both periods (runs ``busy_done``, ``busy_short``,
``busy_dropped``, ``busy_long`` and ``busy_desc``), also with the counts delayed by a core period plus 160 ps, and
checks that a late CB_LONG leaves busy low (``long_late``).

.. list-table:: Differences at the ports and registers, release 2.1 against releases 2.2 to 3.1
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - release 2.1
     - releases 2.2 to 3.1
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
``scan_en`` high shifts every chain and opens every clock gate through its test enable, the 33 new ones included.
Shifting runs at 10 ns on both clocks, and the ``shift`` SDC gives its budgets. ``scan_en`` reaches its flops and gates
through a buffer tree timed at the shift period, so it must change only between shift and capture and not at the
functional clock rate.

.. table:: Scan chains, lp-02 (``make scan-sim``)

   ===================  ============  ===========  =======  ============
   chains               clock         flops        inverts  spare flops
   ===================  ============  ===========  =======  ============
   0 and 7              ``core_clk``  798 each     no       16 and 3
   1 to 6 and 8 to 13   ``core_clk``  799 each     yes      2 to 10
   14                   ``fab_clk``   529          yes      16
   15                   ``fab_clk``   530          no       4
   ===================  ============  ===========  =======  ============

The chains hold 12,243 flops, with the lengths of release 3.0's chains. They are stitched again by place in the new
layout, and some registers have new names (section Ports and registers), so test patterns of release 3.0 do not fit
release 3.1 and must be generated again from its netlist. A spare flip-flop captures 0 from its tied D in every capture
cycle. We counted the spare flip-flops of each chain from the scan nets of the final DEF. A chain inverts its data when
its length is odd, because it passes through inverting scan outputs. The stitch (``3_2_scan_stitch.log`` of the flow)
and the shift simulation agree on every length. ``make scan-sim`` shifts a pattern through every chain of the final
netlist and lists each chain's length and whether it inverts.

Spare cells
===========

Release 3.1 carries release 3.0's 587 spare cells in 51 groups at the same places in its base layers, 1.21% of the
48,668 synthesized cells, so that a functional fix after the parent has frozen release 3.1's base layers can be made
by rewiring metal alone. No spare is used. The specification draws the grid from the floorplan (section Release 3.0).
What a parent needs to know is short:

* Every spare is named ``spare_gNN_<cell>`` (``spare_g07_nand2``, for example), and each group's tie net is
  ``spare_gNN_low``. The final DEF holds every spare as FIXED, and the netlist holds all 587.
* A group has two scan flip-flops, two inverters, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2, a tie-low cell and, in
  26 of the 51 groups, a clock gate. Logic spares have their inputs tied low and their outputs open, and the clock
  gates are tied too. No row site lies more than 22.0 um from a group, and on lp-02's placed design every register
  lies within 21.9 um (``core_clk``) or 22.9 um (``fab_clk``) of a group of its own clock.
* The 102 spare flip-flops are clocked like the registers around them (82 on ``core_clk``, 20 on ``fab_clk``), have D
  tied low and sit in the scan chains of their clock (section Scan). They are clock tree sinks, so an ECO flop is
  already clocked and scannable.
* The spares lie under the abstract's blockage and add nothing at the ports. Their inputs are tied, so of all of them
  only the flip-flops' clock pins switch. The layout holds 81,066 cells, and cells, taps and macros fill 69.72% of the
  core (release 3.0: 84,763 cells and 70.30%).

A metal-only ECO on release 3.1 keeps the base layers, the outline, the pins and their order, and freezes the supply
mesh on M8 and M9 with the V7 and V8 vias, so it rewires M1 to M7 only, as ECO 2 did on release 2.1. The parent keeps
its LEF abstract and grid connection, and takes new GDS, netlist, SPEF, Liberty and SDC views from the ECO, which is
signed off at both grades on its own.

Differences from release 3.0
============================

The table lists every difference that a parent can see at the block's boundary. The abstracts were compared byte for
byte and by ``make pin-compare``, the timing figures were read from both releases' views and reports, and the power and
the drop from both releases' sign-off. The differences of release 3.0 from release 2.2 (outline, pin places, supply
straps, chains, spare cells and the rest) are listed in the integration notes of release 3.0 (commit 4ba549e), section
Differences from release 2.2.

.. list-table:: Release 3.1 against release 3.0 at the boundary
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 3.0
     - release 3.1
   * - die, core and margins
     - 261.36 x 132.84 um (34,719 um2), core 257.04 x 128.52 um, 2.16 um on each side
     - unchanged
   * - LEF abstract (pins with their names, directions, sides, layers, order, shapes and places, supply straps and
       blockages)
     - 402 pins, 400 of them signals, 13 VDD and 13 VSS straps on M9, M1 to M9 blocked
     - the same file (sha256 552fce1a), ``make pin-compare`` passed
   * - GDS, netlist, SPEF, Liberty and SDC views
     - release 3.0's files
     - new files, none of them equal to release 3.0's (section Views read for these notes)
   * - masks
     - release 3.0's base layers and metal
     - a new set, every layer (the flow ran again from synthesis)
   * - function, ports, register map and cycle counts
     - release 2.2's function with ECO 2's busy hold folded in
     - the same value at every port in every cycle (``make trace-compare``, ``make release30-equiv``)
   * - register names
     - FIFO first flags and tags, FIFO output queue and descriptor queue entries as arrays
     - each entry of these four groups a register of its own (section Ports and registers), every other name unchanged
   * - clock gates
     - 67 in synthesis, 390 in the final layout with their copies
     - 100 in synthesis, 560 in the final layout with their copies, every one opened by ``scan_en``
   * - the tree builder's buffers below the taps
     - 759 buffers, 411 of them BUFx12f or BUFx16f
     - 911 buffers of BUFx4, BUFx6f and BUFx8
   * - flip-flops and scan chains
     - 12,243 flops, 798 or 799 in each ``core_clk`` chain, 529 and 530 on ``fab_clk``
     - the same counts and lengths, stitched in a new order
   * - clock insertion and skew at SS
     - ``core_clk`` 308.3 and 33.0 ps, ``fab_clk`` 145.7 and 5.5 ps
     - ``core_clk`` 325.7 and 28.7 ps, ``fab_clk`` 155.3 and 13.8 ps
   * - mean arrival at the registers, the edge that the port budgets count from
     - ``core_clk`` 272.9 ps at SS and 184.2 ps at FF, ``fab_clk`` 131.0 and 87.5 ps
     - ``core_clk`` 287.1 ps at SS and 191.3 ps at FF, ``fab_clk`` 134.2 and 87.2 ps
   * - clock latency in the Liberty views (clock tree paths, rising edge)
     - ``core_clk`` 225.4 to 298.9 ps at SS, 157.7 to 200.6 ps at FF, ``fab_clk`` 109.9 to 136.5 ps at SS, 76.1 to
       91.0 ps at FF
     - ``core_clk`` 241.8 to 316.3 ps at SS, 165.0 to 209.9 ps at FF, ``fab_clk`` 108.1 to 146.1 ps at SS, 72.6 to
       94.0 ps at FF
   * - Liberty views
     - ``minimum_period`` of ``core_clk`` 793.7 ps (SS) and 505.3 ps (FF), of ``fab_clk`` 1,537.5 and 764.7 ps
     - 800.3 and 482.3 ps, 1,412.2 and 712.1 ps, port arcs as in the next table, the same pins and arc counts
   * - SDC views
     - port delays resolved against ``u_row_router.beat[102]`` (248.3 and 297.5 ps) and
       ``u_event_sync.g_done[2].u_sync_done_count.meta`` (118.4 and 143.6 ps)
     - the same lines with delays resolved against ``u_drain.skid_q[18]`` (260.7 and 313.5 ps) and
       ``u_desc_queue.g_entry[6].entry[8]`` (120.1 and 148.2 ps)
   * - port delays, for example
     - ``llr_in_data`` input ``-max`` 662.5 ps and ``-min`` 248.3 ps, ``llr_out_data`` output ``-max`` 206.7 ps,
       ``core_rst_n`` input ``-max`` 714.0 ps at 833 ps
     - 678.5 ps and 260.7 ps, 194.3 ps, 730.0 ps
   * - hand-off SDC against the block's constraints, largest loss at an output
     - 25.7 ps at ``llr_in_ready``, 15.3 ps at the decoder output, 19.1 ps at AHB-Lite and status, 49.2 ps at scan
     - 15.2 ps, 41.0 ps, 14.4 ps and 29.2 ps
   * - worst slack of the block (sign-off), setup at SS at 833 and 909 ps, hold at FF
     - +44.6 ps, +120.6 ps, +9.96 ps
     - +37.5 ps, +113.5 ps, +10.46 ps
   * - worst port slack at SS (833 ps) and FF
     - setup 55.4 ps (``scan_out[11]``), hold 17.0 ps (``ahb_hwdata[14]``)
     - setup 47.8 ps (``scan_out[12]``), hold 11.3 ps (``ahb_hwdata[23]``)
   * - cells and utilization of the core
     - 84,763 cells, 70.30%
     - 81,066 cells, 69.72%
   * - spare cells
     - 587 in 51 groups, none used
     - the same cells at the same places, none used
   * - power on the workload, whole and standard cells
     - 102.43 and 28.20 mW at 833 ps, 94.05 and 25.93 mW at 909 ps
     - 96.87 and 22.65 mW at 833 ps, 88.92 and 20.81 mW at 909 ps
   * - static drop, VDD and VSS
     - 1.85% and 1.53% at 1.2 GHz, 1.70% and 1.40% at 1.1 GHz
     - 1.74% and 1.44% at 1.2 GHz, 1.60% and 1.32% at 1.1 GHz

The next table compares the port arcs of the two releases' Liberty views by interface. A setup or hold figure is the
first entry of the check table, with ideal edges at the pin and at the clock port, and the range runs over every port of
the interface and both edges. A clock-to-output figure is the arc from an ideal clock edge into the constraints' load of
8 fF, from the earliest early arrival to the latest late one. A larger setup, hold or late clock-to-output figure asks
more of the parent.

.. table:: Port arcs of the Liberty views (ps), release 3.0 against release 3.1

   =====================  ===============  =====  ===============  ===============  ===============  ===============
   ports                  arc              count  SS, 3.0          SS, 3.1          FF, 3.0          FF, 3.1
   =====================  ===============  =====  ===============  ===============  ===============  ===============
   ``llr_in_*`` inputs    setup            138    -97.9 to 29.9    -118.5 to 31.2   -101.2 to -36.0  -110.5 to -38.8
   ``llr_in_*`` inputs    hold             138    123.3 to 188.3   168.9 to 214.6   112.8 to 147.2   136.8 to 157.0
   ``llr_in_ready``       clock to output  1      447.5 to 537.1   473.7 to 567.2   276.9 to 318.7   290.8 to 332.8
   ``llr_out_*`` outputs  clock to output  139    355.4 to 534.2   364.8 to 503.1   225.4 to 321.7   229.9 to 300.4
   ``llr_out_ready``      setup            1      -27.4 to -16.8   -55.9 to -54.0   -39.0 to -38.4   -63.7 to -60.6
   ``llr_out_ready``      hold             1      139.5 to 164.1   192.1 to 205.1   109.4 to 123.3   139.3 to 144.3
   ``ahb_*`` inputs       setup            43     -0.2 to 234.6    -12.1 to 188.9   -23.5 to 83.2    -27.0 to 66.0
   ``ahb_*`` inputs       hold             43     -10.8 to 79.1    -8.0 to 82.3     19.5 to 61.8     20.1 to 62.9
   ``ahb_*`` outputs      clock to output  32     329.6 to 924.5   312.4 to 937.4   187.4 to 463.8   174.6 to 463.1
   ``sts_*``              clock to output  2      361.3 to 524.3   346.2 to 702.6   198.5 to 271.1   191.9 to 356.1
   ``core_rst_n``         setup            1      5.8 to 5.8       -16.4 to -6.3    -40.2 to -35.1   -38.2 to -34.6
   ``core_rst_n``         hold             1      139.3 to 148.9   205.3 to 221.4   117.1 to 123.3   148.7 to 151.7
   ``fab_rst_n``          setup            1      17.1 to 29.6     1.1 to 9.6       -16.2 to -9.5    -21.6 to -15.3
   ``fab_rst_n``          hold             1      36.8 to 53.1     52.5 to 65.2     42.9 to 50.5     46.9 to 53.1
   ``scan_in[13:0]``      setup            14     -79.1 to -20.0   -100.2 to -21.2  -85.2 to -49.3   -99.2 to -49.4
   ``scan_in[13:0]``      hold             14     118.7 to 182.0   122.4 to 199.6   99.0 to 139.2    100.2 to 152.8
   ``scan_in[15:14]``     setup            2      14.9 to 39.0     -3.2 to 4.2      -14.9 to -6.7    -21.5 to -18.3
   ``scan_in[15:14]``     hold             2      32.2 to 48.4     53.0 to 62.8     36.1 to 53.0     44.5 to 57.5
   ``scan_out[13:0]``     clock to output  14     393.5 to 573.1   417.5 to 593.1   245.4 to 335.7   255.9 to 346.2
   ``scan_out[15:14]``    clock to output  2      241.7 to 479.8   274.1 to 398.2   142.8 to 252.3   157.9 to 207.9
   =====================  ===============  =====  ===============  ===============  ===============  ===============

At SS the views grew stricter for the parent at the hold of every input, most at ``core_rst_n`` (72.5 ps),
``llr_out_ready`` (41.0 ps) and the LLR data inputs (26.3 ps), at the late arrival of ``llr_in_ready`` (30.1 ps), at the
AHB-Lite outputs (12.9 ps) and most at the status outputs (178.3 ps, at ``sts_busy``). The setup checks eased at every
input but the LLR data inputs (1.3 ps stricter), and the decoder output's late arrival eased by 31.1 ps, with
``llr_out_valid``'s register nearer its pin (section Port timing). The status outputs keep 583 ps of setup slack at SS
under the hand-off SDC, against 760 ps in release 3.0, and we did not trace their rise.

A parent that takes release 3.1 in place of release 3.0 keeps its slot, its pin access and its grid connection for
each of the six instances, and must check again:

* its timing with the new Liberty and SDC views, and its clock tree balanced against the new arrivals, above all the
  ``core_clk`` side, which now sees the edge about 14 ps later at SS (section Clocks),
* its share of the static drop against release 3.1's figures, and the supply current of six instances,
* test patterns, generated again from release 3.1's netlist for the new stitch and register names,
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
for CB_DONE or for CB_COUNT to change instead, which releases 2.2 to 3.1 allow as well. CB_COUNT counts a codeblock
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
* the macros' clock pins in the tree (252.0 ps early to 306.7 ps late at SS on lp-02) and their load on it,
* the ``minimum_period`` of both clocks in the Liberty views, which takes the internal paths through the macros too,
* the macro part of the power, the whole power and the static drop, which take 3.82 mW per bank and 1.64 mW per FIFO
  macro at 1.2 GHz and 3.5 and 1.5 mW at 1.1 GHz, and the charge at each macro clock edge from the typical view,
* the GDS, which holds the macros as empty cells named ``fakeram_256x128`` and ``fakeregfile_128x64``, so that the
  parent's DRC and LVS see nothing inside them until real layouts are merged under those names.

No port arc passes through a macro, because every port is registered inside the block. Simulation uses the project's own
models of both macros (``tb/models``), not the kit's.

Six instances
=============

The same views serve all six instances, which take 6 x 34,719 = 208,314 um2 of die, as with release 3.0. The instances
share nothing inside. Each has its own AHB-Lite select on the fabric bus, its own interrupt and busy outputs, its own
LLR input from its pipeline's demapper and its own output to its decoder. Each takes ``core_clk`` at its own southwest
corner and its own share of the parent's drop budget, and its reset pins act on that instance alone. Six instances draw
about 581 mW at 1.2 GHz on the workload, against 615 mW with release 3.0 (section Power).

Views read for these notes
==========================

We read every view of lp-02 as ``make handoff`` wrote it in ``build/flow/final`` (final DEF sha256 7162b59a, LEF
552fce1a, slow Liberty 4e869977, fast Liberty e03e77e1, netlist 17bd2a1e, GDS bbd10a57, both SPEF d51821f7, SDC
6ac30d72 at 1.2 GHz, 83f7277d at 1.1 GHz and 202cfe9b for ``shift``), the flow's final report, the project's own
reports of the same layout and the sign-off of both grades. Release 3.0's views and reports are those of the release
run release-3.0 (final DEF dad0e91c, LEF 552fce1a, slow Liberty 350e2227, fast Liberty 000d8677, netlist e78181d7, GDS
a0cec2b4, both SPEF 97f73cbc, SDC 9c74de3b, d3218e67 and 12468677), with its sign-off of both grades for the power and
the drop.

.. list-table:: What was read and checked in each view
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - checked
     - found
   * - SDC, three files
     - The headers of both releases' files, the port delays of sample ports against their budgets, the two functional
       SDC against each other, the lines other than port delays against release 3.0's, and the port offset report of
       ``make port-offset`` with the hand-off sessions behind it.
     - The functional SDC differ only in the period, the half-period budgets of ``core_rst_n``, ``scan_en`` and the
       ``core_clk`` scan ports, and the ``set_max_delay`` of the two crossing directions. Apart from the port delays,
       the lines are release 3.0's. No port reads looser than under the block's constraints.
   * - LEF abstract
     - Both releases' abstracts byte for byte, and the pin comparison's script on both.
     - The same file. The comparison passed with 402 pins, the same names, sides, layers and order.
   * - Liberty, SS and FF
     - The view sessions' logs, every port arc and the clock arcs of both releases' views, read by a script of our
       own, and the report of ``make view-check``.
     - 768 delay tables scaled to the derated arrivals and no check table raised at either corner, the same 400
       signal pins and arc counts as release 3.0 (200 setup, 200 hold, 380 clock to output), the figures of the tables
       above. The view check passed.
   * - trunk report
     - The clock report, the slew report in both modes at SS, FF and TT, and the threshold report.
     - The figures of section Clocks. No clock or data pin is over its slew limit (worst 45.3 ps on a ``core_clk``
       pin, 39.2 ps on a ``fab_clk`` pin and 78.4 ps on a data pin, all at SS), and SLVT cells are 9.4% of 81,066.
   * - netlist, DEF, SPEF
     - The scan chains with ``make scan-sim``, the spare cells in the final DEF and netlist, every net of the final DEF
       for a spare pin joined to anything but its tie, clock or scan nets, the plan check on the placed design, both
       resets from X with ``make xreset-sim`` on the RTL and the netlist, and the SPEF's header and units.
     - Every chain shifted, with the lengths and inversions given under Scan. 587 spare cells in 51 groups, all FIXED
       and all on their ties. Neither the RTL nor the netlist had an unknown control output in 800 samples after the
       resets. The two SPEF are the same file.
   * - RTL
     - The source files against those of commit 4ba549e.
     - Six of the 19 files changed (the five units that the proof against release 3.0 names, and the top level,
       which passes ``scan_en`` to them).

We ran the clock, slew, threshold, scan shift, reset, view check and port offset reports on copies of lp-02's layout,
netlist and views in a scratch folder while ``make signoff`` ran, and they are the same, line for line apart from the
paths, as the reports that ``make signoff`` then wrote in ``build/reports``. The plan check on copies of the floorplan
and placed DEF, the pin comparison's script and our reading scripts ran in the same folder. The sign-off reports of
both grades were read as ``make signoff`` wrote them, and none was run again.

Not read or not checked by us: the GDS (the sign-off's DRC and LVS read it), ``make release30-equiv`` (the landing
checks run it), the views at TT, the netlist's function (equivalence and gate-level simulation are the sign-off's), the
parasitics against another extractor, the written SDC at FF (the FF column of the slack table uses the view check's
delays resolved at FF), the view check at 909 ps, the pin access and grid connection in a trial parent with the
abstract of releases 3.0 and 3.1, the Liberty views in a parent's own timing beyond the wrapper of ``make
view-check``, the paths behind the port slack changes other than ``llr_out_valid``, a gate-level simulation of the
netlist with delays, and a whole parent flow.
