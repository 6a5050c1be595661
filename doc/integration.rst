===============================
pusch_drm: integration notes
===============================

``pusch_drm`` is a hard block on ASAP7 with two clocks, ``core_clk`` at 1.2 GHz or 1.1 GHz by grade and ``fab_clk`` at
400 MHz, an LLR input on its west edge, the decoder output on its east edge, and an AHB-Lite slave with status and scan
on its south edge. The processor carries six instances of it, one per PUSCH pipeline. What the block does at its ports
and registers is in the interface description, and the reasons are in the specification.

These notes describe release 2.2, one layout for two grades. Release 2.2 is release 2.1 with one functional change
made as a metal-only ECO: ``sts_busy`` and STATUS bit 6 now stay high until the events of the finished work show
(section Waiting for codeblocks). The ECO rewires 12 of release 2.1's spare cells on M1 to M7 and keeps every cell,
the base layers, the supply mesh on M8 and M9, the outline, the pins, their order and the abstract of release 2.1. A
parent that holds release 2.1's base layers takes release 2.2 with new masks for V1 to V6 and M2 to M7 only (section
Release 2.2's masks). The layout is built at 833 ps and signed off twice, against the limits of the 1.2 GHz grade
(``core_clk`` at 833 ps) and against the unchanged limits of the 1.1 GHz grade (``core_clk`` at 909 ps), so a faster
processor and the existing one take the same views. Section Ports and registers against release 2.1 lists every
difference that a parent or its software can see, and section Ports and registers against release 2.0 what release 2.1
changed before it.

The figures below were read from the working build of the head, which we call run eco2-01 here (release 2.1's final
DEF rebuilt with sha256 dd45b34e, the ECO's final DEF aa408c9f). They come from the views that ``make eco2-handoff``
wrote in ``build/eco2/flow/final``, the flow's final report, the project's own reports of the same layout (``make
eco2-reports``), and the whole sign-off of both grades on the
ECO's layout. The static drop and the power are in no view and come from those sign-off runs. Figures of release 2.1
come from run base-01, whose final DEF the release run release-2.1 and run eco2-01 rebuilt, and those of release 2.0
from run grade-04. The clock tree, the port timing, the grid and the scan chains are release 2.1's, because the ECO
touched no clock net, no supply and no cell. Where a figure of the ECO's layout differs from release 2.1's, the text
says so.

Views
=====

``make eco2-handoff`` writes every view below but the clock report into ``build/eco2/flow/final``, building release
2.1's final database (``make handoff`` into ``build/flow/final``) and the ECO first where they are missing. Each view also has a target of its own (``make gds``, ``lef``, ``lib``, ``netlist``,
``spef``, ``sdc``). ``make eco2-reports`` writes the clock report into ``build/eco2/reports/clock.txt``
together with the project's other reports of the ECO's layout (``make reports`` does the same for release 2.1 in
``build/reports``). ``make signoff`` rebuilds release 2.1's layout from its RTL, checks that its final DEF is release
2.1's (``make base-compare``), applies the ECO, and then runs the sign-off of both grades on both layouts, the grade's
own testbench in its plain and delayed builds on both RTL versions, the project's reports of both layouts, the LEF
comparisons, the mask comparison and the ECO's own check. Releases 1.0 and 1.1 are rebuilt from their landing commit ac73a43 with that commit's
own rules.

.. table:: Delivered views of release 2.2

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
carry no port budget and serve both grades. Their ``minimum_period`` of ``core_clk`` is 798.7 ps at SS and 503.3 ps at
FF, below both periods.

``make final-report`` writes the final report of the layout (``build/flow/reports/final/figures.txt``) and prints the
trunk wire of both clocks on M6 and M7 from the final DEF. Times are in ps and loads in fF in the SDC and Liberty views,
and in ns and pF in the SPEF.

Outline and pins
================

The outline is release 1.1's and stays frozen. The die is 279.18 x 141.75 um, around a core of 274.86 x 137.43 um with
2.16 um on each side for the pins and the power grid. The bank row fills the north part of the core, so the north edge
has no pins.

``make lef-compare`` reads release 1.1's abstract, which ``make release11-lef`` rebuilds from commit ac73a43, and
compares the outline and every pin with the abstract of release 2.1's layout, and ``make eco2-lef-compare`` compares
release 2.2's abstract with release 1.1's and release 2.1's. On eco2-01 both comparisons passed (SIZE 279.18 BY
141.75, 402 pins, 428 pin shapes), and the abstract is release 1.1's, 2.0's and 2.1's byte for byte (sha256 f0751361).
A parent that holds release 1.1, 2.0 or 2.1 therefore takes release 2.2 into the same slot with the same pin access
and grid connection. The spare cells and the new grid straps lie under the abstract's blockage and change
nothing in it.

.. table:: Pins (x and y from the southwest corner of the die)

   ========================================  ======  =====  ==========================================
   pins                                      edge    layer  place
   ========================================  ======  =====  ==========================================
   ``core_clk``, ``core_rst_n``              south   M5     x = 2.0 and 2.5 um, at the southwest corner
   ``scan_en``, ``scan_in``, ``scan_out``    south   M5     x = 6.2 to 19.0 um
   ``fab_clk``, ``fab_rst_n``                south   M5     x = 67.8 and 68.3 um
   ``ahb_*``, ``sts_*``                      south   M5     x = 70.0 to 103.2 um
   ``llr_in_*``                              west    M4     y = 43.3 to 98.5 um, centred on the core
   ``llr_out_*``                             east    M4     y = 4.3 to 53.4 um, below the bank row
   ========================================  ======  =====  ==========================================

Each pin is a 0.024 um wide shape that reaches 0.084 um into the die from its edge, on a track of the block. The block
must therefore be placed on the parent's track grid (``place_macro`` snaps it there). In a trial parent with release
1.0's abstract, which is the same file, the router reached pins on all three edges without a violation at x = 25.008 um,
but found no access to the M5 pins at x = 25.000 um. Signals use M1 to M7 inside the block, and the abstract blocks M1
to M9 over the whole outline, so the parent routes no signal over the block.

Clocks
======

``core_clk`` enters at the southwest corner, where the processor's spine ends, and ``fab_clk`` enters on the south edge
beside the AHB-Lite pins. The two clocks are asynchronous, and every crossing between them is inside the block.
``core_clk`` runs at 833 ps in the 1.2 GHz grade and at 909 ps in the 1.1 GHz grade, and both clocks run at 10 ns in the
``shift`` mode. The tree is built once, at 833 ps, and the figures below hold for both grades.

The ``core_clk`` tree is a trunk of placed buffers on M6 along the south strip, M7 branches in every slice channel and
in the gather region, and taps with the tree builder's leaf level below them. Each branch feeds its taps above the bank
row's south edge and those below it through a repeater of its own. The clock pins of the eight banks and the two FIFO
macros each hang on a buffer of their own, fed from the branch ahead of the nearest tap. The 96 spare flip-flops are
sinks of the register tree like any other register.

.. table:: Clock trees at SS with aging and OCV, release 2.0 (run grade-04) and release 2.1 (run base-01)

   ===================================  ============  ============  ============  ============  ============
   figure                               ``core_clk``  ``core_clk``  ``fab_clk``   ``fab_clk``   source
                                        release 2.0   release 2.1   release 2.0   release 2.1
   ===================================  ============  ============  ============  ============  ============
   register and macro clock pins        11,113        11,198        1,033         1,047         clock report
   insertion delay, limit 350 ps        332.6 ps      313.9 ps      137.0 ps      123.8 ps      clock report
   skew, limit 80 ps                    60.3 ps       33.6 ps       3.5 ps        3.9 ps        clock report
   latency skew                         76.4 ps       74.0 ps       27.1 ps       25.5 ps       final report
   timer's setup skew                   98.0 ps       91.6 ps       92.0 ps       89.8 ps       clock report
   mean arrival at the registers, SS    284.4 ps      276.4 ps      123.0 ps      110.7 ps      SDC header
   reference register of the SDC views  259.1 to      251.2 to      111.2 to      99.6 to       SDC header
                                        309.7 ps      301.6 ps      134.9 ps      121.7 ps
   the same register at FF              176.4 to      173.2 to      76.4 to       68.1 to       view check
                                        203.3 ps      200.0 ps      88.7 ps       79.4 ps
   macro clock pins, early to late      230.2 to      237.1 to                                  final report
                                        332.6 ps      293.7 ps
   trunk wire on M6 and M7, limit 90%   92.6%         94.8%         95.9%         98.5%         clock report
   ===================================  ============  ============  ============  ============  ============

The insertion delay is the latest arrival of the rising edge at a register or macro clock pin, and the skew is the
latest minus the earliest of those arrivals, all taken late at SS with the aging and OCV derates. That spread is the
figure held to 80 ps. The timer's own figures answer other questions and come out larger. The final report's latency
skew sets the latest late arrival against the earliest early one, and ``report_clock_skew`` works on launch and capture
pairs, adds the setup uncertainty and takes back the common path. The mean arrival, which takes each register midway
between its early and late arrival, is the one that the SDC views name in their header.

Release 2.0's ``core_clk`` skew came from two macros, not from its registers, which spanned only 27.4 ps. Each macro's
buffer then hung on its nearest tap and was never balanced itself, so its edge followed that tap. The upper FIFO macro
(``u_llr_in_fifo.u_ram_low``) hung on a tap that the balancing had delayed and saw the edge last, at 332.6 ps, and slice
1's banks hung on the tap with the deepest leaf tree and saw it first, at 272.3 ps. In release 2.1 every macro buffer is
fed from the branch ahead of its tap and balanced on its own, with chains of buffers in steps of about 18 ps and an 11
ps trim, to 15 ps ahead of the latest taps, which the macros' 50 ps of hold needs. On base-01 the earliest ``core_clk``
pin is the write clock of the lower FIFO macro (``u_llr_in_fifo.u_ram_high``) at 280.4 ps and the latest a slice
register at 313.9 ps. The skew is back near release 1.1's 32.9 ps and the trunk's share of M6 and M7 at its 94.8%, and
the insertion is 7.5 ps below release 1.1's 321.4 ps.

.. table:: Trunk wire by layer (um), clock nets above the leaf nets, runs grade-04 (2.0) and base-01 (2.1)

   ============  =======  =====  =====  =====  =====  ======  ======  ======
   clock         release  M2     M3     M4     M5     M6      M7      total
   ============  =======  =====  =====  =====  =====  ======  ======  ======
   ``core_clk``  2.0      82.3   101.7  55.9   63.5   2083.2  1694.3  4081.1
   ``core_clk``  2.1      64.5   63.4   28.9   60.9   2081.3  1894.7  4193.5
   ``fab_clk``   2.0      6.5    6.2    3.1    6.0    242.9   267.6   532.2
   ``fab_clk``   2.1      0.9    0.9    1.1    2.4    169.5   193.3   368.3
   ============  =======  =====  =====  =====  =====  ======  ======  ======

The port budgets below count from the mean arrival at the block's registers, not from the clock pin. The parent must
therefore balance its own clock tree against the block's insertion, so that its registers that exchange data with the
block see the edge when the block's registers do, about 276 ps after the edge at ``core_clk`` at SS and about 187 ps at
FF, 8 ps and 3 ps earlier than in release 2.0. The Liberty views give the tree as clock tree paths from the clock pin,
230.5 ps early to 304.6 ps late for ``core_clk`` at SS with an ideal edge at the pin (223.0 to 323.2 ps in release 2.0).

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

The block's supply pins are the vertical M9 straps of its grid, 14 for VDD and 14 for VSS, each 1.6 um wide on a 20 um
pitch with the VSS strap 2 um west of its VDD strap, from y = 2.151 um to 139.599 um. M9 is blocked over the block in
the abstract, and Pad is free, so the parent joins the straps from its own Pad straps with V9 cuts (a macro grid with
``add_pdn_connect -layers {M9 Pad}``). In a trial parent with release 1.0's abstract and Pad straps of 2 um on a 12 um
pitch, the grid generator placed 322 V9 arrays onto the block's straps.

Inside the block, release 2.1 adds three pairs of M8 straps over the two FIFO macros, half-way between the mesh's pairs
(VSS at y = 56.16, 76.16 and 96.16 um, each VDD strap 3.6 um above), joined to M9 and stacked down only to the FIFO
grid's M5 straps. In release 2.0 the upper FIFO macro (``u_llr_in_fifo.u_ram_low``, which release 2.0's notes called the
lower one) lay under a single VSS strap of the M8 mesh. That strap carried the macro's current 5 to 10 um to the M9 pins
and took about 10.7 mV of its 16.0 mV drop (run record grid-01). The supply pins are unchanged.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The sign-off of each grade fed
every M9 strap as an ideal supply over its whole length and read the block's drop at 0.7 V with the workload's power at
that grade's clock, with 3.82 mW per bank and 1.64 mW per FIFO macro at 1.2 GHz and 3.5 and 1.5 mW at 1.1 GHz. The
parent's share is the rest, so it depends on the grade and shrinks at 1.2 GHz.

.. table:: The parent's share of the static drop, for each instance

   =======  ====  ===============================  ===============================  =======================
   grade    rail  block, release 2.0 (grade-04)    block, release 2.1 (base-01)     parent's share at 0.7 V
   =======  ====  ===============================  ===============================  =======================
   1.2 GHz  VDD   2.02% (14.2 mV)                  1.45% (10.1 mV)                  1.55% (10.9 mV)
   1.2 GHz  VSS   2.29% (16.0 mV)                  1.51% (10.6 mV)                  1.49% (10.4 mV)
   1.1 GHz  VDD   1.86% (13.0 mV)                  1.33% (9.3 mV)                   1.67% (11.7 mV)
   1.1 GHz  VSS   2.10% (14.7 mV)                  1.38% (9.7 mV)                   1.62% (11.3 mV)
   =======  ====  ===============================  ===============================  =======================

On base-01 the worst VSS point lies at the north edge, at a clock buffer of slice 0's first bank
(``u_slice0.u_bank0.u_macro.clock_buffer_delay_0_43``, 90.4 um from the west edge of the die and 139.3 um from its south
edge), in the tile that came second in release 2.0 with 11.2 mV. The worst VDD point lies at the clock buffer of the
upper FIFO macro (``u_llr_in_fifo.u_ram_low.u_macro.clock_buffer``, at 22.2 and 102.9 um). The tile of the FIFO macros
(x 0 to 28 um, y 84 to 112 um), which release 2.0 left at 16.0 mV on VSS and 14.2 mV on VDD at 1.2 GHz, now drops 9.2
and 10.1 mV. The maps below give the worst drop of each 28 um tile at 1.2 GHz on base-01 (``scripts/drop_map.py`` on the
sign-off's node voltages).

::

    VSS worst drop in mV per 28 um tile, north row first, west column first
      3.7   5.1   2.2  10.6     -   9.3   7.5   8.3   3.6   4.6
      9.2   6.3   9.1   4.3   8.3   7.7   7.2   9.2   8.7   8.4
      8.9   6.7   6.9   8.0     -   4.9   6.3   6.3   3.4   3.4
      6.4   7.0   7.3   8.1   7.1   6.6   6.5   8.0   7.2   6.7
      3.0   2.5   3.8   5.3   5.2   4.5   3.8   4.7   3.6   3.2

::

    VDD worst drop in mV per 28 um tile, north row first, west column first
      3.3   5.4   2.2   9.8     -   7.1   7.5   7.4   3.4   4.4
     10.1   7.3   9.2   4.7   8.7   7.8   7.2   9.2   7.9   7.9
      8.5   7.3   7.3   7.8     -   5.1   7.1   6.5   3.0   2.7
      6.2   6.7   6.4   7.7   6.0   5.6   5.5   7.1   5.8   5.2
      3.2   2.7   4.2   6.1   5.7   4.5   3.9   4.6   3.2   3.1

Release 2.0 left the parent 0.71% on VSS and 0.98% on VDD at 1.2 GHz. Release 2.1 leaves it at least 1.49% on either
rail at 1.2 GHz and 1.62% at 1.1 GHz, so a parent built to the split of release 2.0, or to release 1.1's (0.90% on VSS
and 1.14% on VDD), fits both grades with room to spare. At 1.1 GHz the same points are the worst, and the tile of the
FIFO macros drops 8.5 mV on VSS and 9.3 mV on VDD against 14.7 and 13.0 mV in release 2.0.

The parent's drop is measured from its bumps to every point of each instance's M9 straps, with all six instances drawing
at once. The sign-off of the 1.2 GHz grade read 102.9 mW for the workload at 833 ps on base-01 (at TT, 74.2 mW of it in
the macros), about 147 mA for each instance at 0.7 V and 0.88 A for six, against 102.3 mW for release 2.0 (run
grade-04). The sign-off of the 1.1 GHz grade read 94.5 mW at 909 ps on base-01 (68.1 mW in the macros), against 93.9 mW
for release 2.0. The drop along the block's own straps between the parent's feed points counts into the parent's share,
because the block was judged with the whole strap held at the supply. The block's figures are estimates, since the SRAM
powers are the stated ones and not the macros' own.

Port timing
===========

Each budget is the part of the clock period that lies outside the block, for both directions of its ports, as the
constraints apply it with a BUFx4 driver and a load of 8 fF at each port. The LLR budgets are absolute and stay at 365
and 455 ps in both grades, so at 833 ps the block keeps 468 and 378 ps of the period for itself.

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
so it times exactly as the constraints do. An output delay subtracts them the other way round. Both functional SDC
views were resolved on the same tree against the same register (``u_slice2.rdata_q[80]`` for ``core_clk``,
``u_desc_queue.g_sync[3].u_sync_read_ptr.q`` for ``fab_clk``), so their LLR and AHB-Lite delays are equal.

.. table:: Port delays resolved at SS with aging and OCV, base-01, both grades

   ============  ==================  ==============  ========  ==============  ========
   clock         reference register  input -max      input     output -max     output
                 early, late                          -min                      -min
   ============  ==================  ==============  ========  ==============  ========
   ``core_clk``  251.2, 301.6 ps     budget + 301.6  251.2     budget - 251.2  -301.6
   ``fab_clk``   99.6, 121.7 ps      budget + 121.7  99.6      budget - 99.6   -121.7
   ============  ==================  ==============  ========  ==============  ========

For example, data into ``llr_in_data`` must arrive at most 666.6 ps and at least 251.2 ps after the ``core_clk`` edge
at the block's pin in either grade, and ``llr_out_data`` carries an output ``-max`` of 203.8 ps. ``core_rst_n`` gets an
input ``-max`` of 718.1 ps at 833 ps and 756.1 ps at 909 ps. Against release 2.0 (259.1 and 309.7 ps) the ``core_clk``
arrivals moved 7.9 and 8.1 ps earlier, and the ``fab_clk`` ones 11.6 and 13.2 ps earlier, with the new tree.

The written output delays are stricter than the block's constraints, and the input delays are not. In the block's
constraints an output delay counts from the reference register's clock pin, and the timer takes back the early and late
spread of the part of the clock path that the launching register shares with that pin. A number from the clock port has
no such pin, so that credit is lost. The loss is the share of the reference register's spread (50.4 ps on
``core_clk``, 22.1 ps on ``fab_clk``) that lies on the common path, not the whole spread. It therefore depends on where
the launching register sits in the tree. ``make port-offset`` times every port on the final layout at SS under the
block's constraints and under each hand-off SDC, and fails where a hand-off SDC reads looser at any port.

.. table:: How much stricter the hand-off SDC is than the block's constraints, by interface, base-01

   ==========  ============  ======================  =======  ===============  ===============
   interface   clock         ports                   inputs   outputs, setup   outputs, hold
   ==========  ============  ======================  =======  ===============  ===============
   LLR input   ``core_clk``  138 inputs,             0.0 ps   15.5 ps          15.5 ps
                             ``llr_in_ready``
   LLR output  ``core_clk``  ``llr_out_ready``,      0.0 ps   21.0 to 21.1 ps  21.0 to 21.1 ps
                             139 outputs
   AHB-Lite    ``fab_clk``   43 inputs, 32 outputs   0.0 ps   9.8 to 9.9 ps    9.8 to 15.8 ps
   status      ``fab_clk``   ``sts_irq``,                     9.9 ps           9.9 ps
                             ``sts_busy``
   scan        both          16 inputs, 16 outputs   0.0 ps   9.8 to 25.4 ps   9.8 to 25.4 ps
   resets      own clock     ``core_rst_n``,         0.0 ps
                             ``fab_rst_n``
   ==========  ============  ======================  =======  ===============  ===============

The figures are the same with the 1.2 GHz, the 1.1 GHz and the ``shift`` SDC, and ``make port-offset`` passed for all
three. A parent that times the block's outputs with the SDC views therefore gives up at most 21.1 ps at the decoder
output and 15.8 ps at the AHB-Lite slave against the block's own timing, on the safe side. Release 2.0's notes put the
loss at about the whole spread (50.6 ps on ``core_clk``), more than twice what it is at any port.

The worst port slacks below come from sessions of one corner on the flow's extraction of the final layout, at SS with
each grade's written SDC (the hand-off sessions of ``make port-offset``) and at FF with the same delays resolved against
the tree at FF (the port constraints of ``make view-check``, in a session of our own). Hold does not depend on the
period, and it came out the same at 833 and 909 ps. The sign-off's own timing counts the port delays from a register of
its own choice and lists only the worst path at each endpoint, so a port path that ends where a worse path from a
register ends is missing from it (``llr_in_valid`` into the ready register, for example). On the paths that both list in
the 1.2 GHz sign-off of base-01, it agrees with the table within 0.2 ps at the inputs (``ahb_hwdata[12]``, hold at SS
and FF) and reads 27 to 49 ps more slack at the outputs (``scan_out[6]`` and ``llr_out_data[25]``), since it keeps the
common-path credit that the written SDC gives up.

.. table:: Worst slack at the ports in ``func``, base-01 (release 2.0 from run grade-04)

   ===============================  ==========  ==========  ========  ========  ==============
   ports                            setup, SS   setup, SS   hold, SS  hold, FF  release 2.0
                                    at 833 ps   at 909 ps                       setup, SS, 833
   ===============================  ==========  ==========  ========  ========  ==============
   ``llr_in_*`` inputs              131.7 ps    207.7 ps    41.4 ps   15.8 ps   127.9 ps
   ``llr_in_ready``                 135.6 ps    211.6 ps    151.4 ps  76.7 ps   119.2 ps
   ``llr_out_*`` outputs            87.1 ps     163.1 ps    47.3 ps   21.1 ps   104.5 ps
   ``llr_out_ready``                94.7 ps     170.7 ps    49.8 ps   22.9 ps   103.1 ps
   ``ahb_*`` inputs                 815.8 ps    815.8 ps    21.5 ps   8.3 ps    866.1 ps
   ``ahb_*``, ``sts_*`` outputs     415.1 ps    415.1 ps    126.8 ps  59.5 ps   442.5 ps
   ``core_rst_n``                   93.4 ps     131.4 ps    37.8 ps   22.1 ps   85.0 ps
   ``fab_rst_n``                    1025.7 ps   1025.7 ps   43.3 ps   17.5 ps   1021.2 ps
   ``scan_in``                      121.1 ps    159.1 ps    40.9 ps   13.2 ps   102.1 ps
   ``scan_out``                     78.1 ps     116.1 ps    87.6 ps   40.1 ps   64.6 ps
   ===============================  ==========  ==========  ========  ========  ==============

The worst LLR input path is still ``llr_in_valid`` through the one multiplexer ahead of the ready register, and the
worst decoder output ``llr_out_valid``, whose register is read inside the drain and stands 65 um from its pin. Every
register's arrival moved with the new tree, so the port slacks moved both ways against release 2.0. The decoder outputs
lost 17.4 ps, of which 7.9 ps is the earlier early arrival of the reference register that their written ``-max``
subtracts. The AHB-Lite inputs lost 50.3 ps of their 866.1 ps, and their worst path is now the address decode into the
slave's transfer phase register (``u_ahb_regs.phase``). We did not trace the other changes path by path. The lowest hold
at FF is at the AHB-Lite data inputs (8.3 ps, ``ahb_hwdata[11]``) and at ``scan_in`` (13.2 ps).

The whole sign-off of the 1.2 GHz grade on base-01 passed every slack item. Its worst setup at SS is +37.8 ps on a path
inside the add stage (``u_slice1.contrib_q[48]`` to ``u_slice1.sum_q[48]``), its worst hold +8.3 ps at FF at
``ahb_hwdata[12]``, and its worst outputs +123.5 ps of setup at SS (``scan_out[6]``) and +48.1 ps of hold at FF
(``llr_out_data[25]``), against +37.2 ps of setup and +9.4 ps of hold on release 2.0 (run grade-04). The spread of the
clock arrivals at the port registers is 10.4 ps on ``core_clk`` at SS (limit 41.7 ps, 308 registers) and 1.6 ps on
``fab_clk``. The whole sign-off of the 1.1 GHz grade on the same layout passed every slack item too, with +113.8 ps of
setup at SS on the same add stage path (+113.2 ps on release 2.0), +8.3 ps of hold at FF at ``ahb_hwdata[12]`` and
+161.5 ps at ``scan_out[6]``.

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
with ideal edges at the pin and at the clock port, is looser than that, by the difference. Since release 2.0 every LLR
input pin goes straight into a flip-flop, and on base-01 the script raised no table at either corner.

``make view-check`` compares both views with the block port by port. It times each view as the only cell of a wrapper
with the constraints' port delays, drivers and loads, each delay resolved to a number against the clock tree at that
corner, and the view's cell at a derate of 1.0. It compares the setup and hold slack of every input edge and the early
and late arrival of every output edge with a session of the block at the same corner on its extracted parasitics, and
fails where a view reads more than 0.1 ps better than the block, or where a figure is missing on either side.
``VIEW_LAYOUT`` names the folder of the layout and its views (``build/flow/final`` by default). A gap below is how much
better the view reads than the block, in slack at an input and in an earlier late arrival or a later early arrival at an
output, so a positive gap is optimistic.

.. table:: Largest gaps of the views against the block (``build/reports/views.txt``), runs grade-04 and base-01

   ====  ============  ===============  ======================================  ======================================
   view  figure        release 2.0      release 2.1, base-01                    release 2.1, base-01
                       most optimistic  most optimistic                         most pessimistic
   ====  ============  ===============  ======================================  ======================================
   slow  input setup   -1.35 ps         -1.35 ps (``scan_in[1]`` rise)          -2.77 ps (``ahb_hwdata[14]`` fall)
   slow  input hold    -1.03 ps         -0.55 ps (``ahb_hwdata[14]`` fall)      -2.31 ps (``ahb_hwdata[0]`` rise)
   slow  output late   -0.30 ps         -0.30 ps (``ahb_hrdata[13]`` rise)      -0.57 ps (``ahb_hrdata[14]`` fall)
   slow  output early  +0.02 ps         +0.01 ps (``llr_out_data[85]`` rise)    -0.19 ps (``scan_out[7]`` rise)
   fast  input setup   -1.40 ps         -1.40 ps (``scan_in[1]`` rise)          -2.51 ps (``ahb_hwdata[14]`` fall)
   fast  input hold    -0.99 ps         -0.69 ps (``ahb_hwdata[14]`` fall)      -1.88 ps (``ahb_hwdata[0]`` rise)
   fast  output late   -0.20 ps         -0.21 ps (``scan_out[1]`` fall)         -0.34 ps (``scan_out[1]`` rise)
   fast  output early  +0.04 ps         +0.04 ps (``llr_out_valid`` rise)       -0.12 ps (``llr_in_ready`` fall)
   ====  ============  ===============  ======================================  ======================================

The views pass the check at 400 input and 380 output edges at each corner. The eight ports without an arc in the views
have no path in the block either. A parent gives up at most 2.8 ps of setup and 2.3 ps of hold at an input against the
block's own timing, where release 2.0 gave up 7.0 ps of setup at ``ahb_hready``. The check times the views in the
``func`` mode at 833 ps. It was not run at 909 ps, where the views are the same files.

Ports and registers against release 2.1
=======================================

Release 2.2 has release 2.1's ports, pins, register map and cycle counts, apart from the fall of busy. The interface
description gives the exact figures (section Events). The grade's testbench checks the new order at every 25 ps
position of a ``fab_clk`` period at both periods (runs ``busy_done``, ``busy_short``, ``busy_dropped``,
``busy_long`` and ``busy_desc``), also with the counts delayed by a core period plus 160 ps, and checks that a late
CB_LONG leaves busy low (``long_late``).

.. list-table:: Differences at the ports and registers, release 2.1 against release 2.2
   :header-rows: 1
   :widths: 32 34 34

   * - item
     - release 2.1
     - release 2.2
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
   * - flip-flops in the layout
     - 12,233, of them 96 spare flip-flops with D tied low
     - the same cells. Four spare flip-flops (``spare_g06_flop0``, ``spare_g06_flop1``, ``spare_g07_flop0``,
       ``spare_g07_flop1``) hold the busy hold and capture it in scan capture cycles
   * - scan chains
     - 799 on ``core_clk``, 523 and 524 on ``fab_clk``
     - unchanged, the same order
   * - hand-off SDC
     - ``fab_clk`` reference register ``u_desc_queue.g_sync[3].u_sync_read_ptr.q`` at 99.6 ps early
     - ``u_desc_queue.entries[1][46]`` at 99.7 ps early, so the AHB-Lite and status port delays move by 0.1 ps
   * - outline, pins, pin order, abstract, supply mesh, base layers
     - release 1.1's abstract, release 2.1's base
     - unchanged, the same LEF file, the same cells in the same places

Ports and registers against release 2.0
=======================================

Release 2.1 has release 2.0's ports, pins, register map and cycle counts on the LLR ports. What differs lies at the
crossings between the two clocks, where release 2.0 could show a reader in the fabric domain a state that the interface
description does not allow, and in the scan chains, which now hold the spare flip-flops. The interface description gives
the exact figures (sections Events, Core reset and Fabric reset). The grade's testbench checks the busy, CB_COUNT and
EVENTS rows at every ``fab_clk`` phase in 25 ps steps over a core period at both periods.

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
   * - ``sts_busy`` fall after the last word
     - at the third ``fab_clk`` edge after the fifth ``core_clk`` edge that follows the handshake (the fourth at the
       crossing bound)
     - unchanged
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
   * - flip-flops in the layout
     - 12,134
     - 12,233: the 96 spare flip-flops and ``u_ahb_regs.queued_q``, ``u_ahb_regs.events_hold`` and
       ``u_event_sync.count_rst``
   * - scan chains
     - 792 to 793 flops on ``core_clk``, 516 and 517 on ``fab_clk``
     - 799 on ``core_clk``, 523 and 524 on ``fab_clk`` (section Scan)
   * - spare cells
     - none
     - 552 in 48 groups (section Spare cells)
   * - outline, pins, pin order and abstract
     - release 1.1's
     - unchanged, the same LEF file

Directed simulation showed the gap in busy, the third value of CB_COUNT and the CB_DONE after a fabric reset on release
2.0's RTL, and the grade's testbench runs for them fail there at both periods. The false event of the core's counts
needs a crossing at its bound, which zero-delay simulation never takes. It rests on the inequality in the specification
(section Crossing rules), and a delayed build of the testbench, which holds back the core's busy and reset copy by one
core period plus 160 ps, catches counts that drop with a lead of one cycle only. The three new registers are not visible
at the ports and matter only to a parent that probes the netlist or reads scan data by name.

Against release 1.1, release 2.0 changed the clock period and the logic right behind the LLR pins, and release 2.1
keeps all of it. The input FIFO still takes 131 beats from empty and ``llr_in_ready`` is high again in the 257th cycle
after a core reset, as in release 1.1. Each word of a codeblock is offered in cycle S + 7 after ``drain_start`` and
CB_DONE is set one core cycle later than in release 1.1, because the drain's set-up sums and its busy each take a cycle
more. Every LLR input pin goes straight into a flip-flop, and every decoder output comes straight from one. On base-01
every ``llr_out_data`` register stands within 5.4 um of its pin (x plus y), and the register of ``llr_out_valid``, which
the drain reads, 65 um from its pin. A parent that moves from release 1.1 takes both sets of differences, and the
interface description gives the exact figures (sections LLR input, Decoder output and Resets).

Scan
====

The block is full scan with 16 chains that never leave their clock domain. Chains 0 to 13 (``scan_in[13:0]`` to
``scan_out[13:0]``) run on ``core_clk`` and chains 14 and 15 on ``fab_clk``, with balanced lengths within each clock.
``scan_en`` high shifts every chain and opens every clock gate through its test enable. Shifting runs at 10 ns on both
clocks, and the ``shift`` SDC gives its budgets. ``scan_en`` reaches its flops through a buffer tree timed at the shift
period, so it must change only between shift and capture and not at the functional clock rate.

.. table:: Scan chains, base-01 (``make scan-sim``)

   ==========  ============  ===========  =======  ============
   chains      clock         flops        inverts  spare flops
   ==========  ============  ===========  =======  ============
   0 to 13     ``core_clk``  799 each     yes      0 to 14
   14          ``fab_clk``   523          yes      12
   15          ``fab_clk``   524          no       0
   ==========  ============  ===========  =======  ============

The chains hold 12,233 flops, 99 more than in release 2.0 (the 96 spare flip-flops and the three registers of the
crossing fixes), whose chains held 792 to 793 flops on ``core_clk`` and 516 and 517 on ``fab_clk``. Test patterns of
release 2.0 therefore do not fit release 2.1 and must be generated again from its netlist. The 96 spare flip-flops are
stitched by place like any other scan flop, and we counted them in each chain by tracing the final netlist. A spare
flip-flop captures 0 from its tied D in every capture cycle, apart from the four that release 2.2 uses for the busy
hold, which capture its stages. Release 2.2 keeps every chain and its order, so test patterns of release 2.1 fit it,
with new expected values at those four flops and at ``u_ahb_regs.busy_q``. A chain inverts its data when its length is odd, because it
passes through inverting scan outputs. The stitch (``3_2_scan_stitch.log`` of the flow) and the shift simulation agree
on every length. ``make scan-sim`` shifts a pattern through every chain of the final netlist and lists each chain's
length and whether it inverts.

Spare cells
===========

Release 2.1 carries 552 spare cells in 48 groups in its base layers, so that a functional fix after the parent has
frozen its base layers can be made by rewiring metal alone. The specification gives the mix of a group, the grid and
the frozen table of such an ECO (section Spare cells). What a parent needs to know is short:

* Every spare is named ``spare_gNN_<cell>`` (``spare_g07_nand2``, for example), and each group's tie net is
  ``spare_gNN_low``. The final DEF holds every spare as FIXED, and the netlist holds all 552.
* A group has two scan flip-flops, two inverters, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2, a tie-low cell and, in
  every second group, a clock gate. Logic spares have their inputs tied low and their outputs open, and the clock gates
  are tied too. No row site of the standard-cell area lies more than 22.0 um from a group.
* The 96 spare flip-flops are clocked like the registers around them (84 on ``core_clk``, 12 on ``fab_clk``), have D
  tied low and sit in the scan chains of their clock (section Scan). They are clock tree sinks, so an ECO flop is
  already clocked and scannable.
* The spares lie under the abstract's blockage and add nothing at the ports. Their inputs are tied, so of all of them
  only the flip-flops' clock pins switch. With the new clock buffers they raised the placed cells from 83,765 to
  84,498 and the utilization from 61.23% to 61.55% of the core (sign-off figures of runs grade-04 and base-01).

A metal-only ECO on release 2.1 keeps the base layers, the outline, the pins and their order, and freezes the supply
mesh on M8 and M9 with the V7 and V8 vias, so it rewires M1 to M7 only. The parent keeps its LEF abstract and grid
connection, and takes new GDS, netlist, SPEF, Liberty and SDC views from the ECO, which is signed off at both grades on
its own. Release 2.2 is the first such ECO.

Release 2.2's masks
===================

ECO 2 uses 12 spare cells of two groups in the fabric columns, next to ``u_ahb_regs.busy_q``, and leaves the rest on
their ties. ``make eco2-check`` reads the connection table (``eco/busy_hold_spares.csv``) against the ECO's netlist and
DEF and lists the spares of each group.

.. table:: Spare cells used and left, run eco2-01 (``make eco2-check``)

   ====================================  ======  =====  ==========================================================
   region                                groups  used   left on their ties
   ====================================  ======  =====  ==========================================================
   fabric columns, ``spare_g06``         1       8      ``icg``, ``nor2``, ``xor2`` (and the AOI22's second pair)
   fabric columns, ``spare_g07``         1       4      ``inv1``, ``buf``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``
   fabric columns, g03, g04, g05, g08    4       0      all 42, among them 8 flip-flops on ``fab_clk``
   core region (``core_clk``)            42      0      all 441, among them 84 flip-flops
   ====================================  ======  =====  ==========================================================

The used cells are ``spare_g06_flop0``, ``flop1``, ``buf``, ``inv0``, ``inv1``, ``nand2``, ``oai22`` and ``aoi22``,
and ``spare_g07_flop0``, ``flop1``, ``inv0`` and ``nand2``. The ECO moved, added, removed and resized no cell of the
523,555 in the DEF (fill included) and rerouted 16 nets, all of them nets that the table names, on M2 to M7. No clock net
changed. ``make mask-compare`` compares release 2.1's GDS with release 2.2's cell by cell and layer by layer. It found
V1 to V6 and M2 to M7 changed, and M1 with vias added and removed inside its existing shapes only, so the M1 mask is
unchanged. No front-end layer, no cell, and neither M8, M9, V7 nor V8 differs. The parent therefore orders new masks for
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.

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

In release 2.2 software and the parent's logic may take ``sts_busy`` or STATUS bit 6 falling as the end of the work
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
for CB_DONE or for CB_COUNT to change instead, which release 2.2 allows as well. CB_COUNT counts a codeblock no later
than EVENTS shows its CB_DONE, so either one can be polled.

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
* the macros' clock pins in the tree (237.1 ps early to 293.7 ps late at SS on base-01) and their load on it,
* the ``minimum_period`` of both clocks in the Liberty views, which takes the internal paths through the macros too,
* power and the static drop, which take 3.82 mW per bank and 1.64 mW per FIFO macro at 1.2 GHz and 3.5 and 1.5 mW at
  1.1 GHz,
* the GDS, which holds the macros as empty cells named ``fakeram_256x128`` and ``fakeregfile_128x64``, so that the
  parent's DRC and LVS see nothing inside them until real layouts are merged under those names.

No port arc passes through a macro, because every port is registered inside the block. Simulation uses the project's own
models of both macros (``tb/models``), not the kit's.

Six instances
=============

The same views serve all six instances. The instances share nothing inside. Each has its own AHB-Lite select on the
fabric bus, its own interrupt and busy outputs, its own LLR input from its pipeline's demapper and its own output to its
decoder. Each takes ``core_clk`` at its own southwest corner and its own share of the parent's drop budget, and its
reset pins act on that instance alone.

Views read for these notes
==========================

We read every view of eco2-01 as ``make eco2-handoff`` wrote it in ``build/eco2/flow/final`` (final DEF sha256
aa408c9f, LEF f0751361, slow Liberty a3840892, fast Liberty 7d1cf52f, netlist 9e66847a, GDS 2a609a2d, both SPEF
bc7dc209, SDC a3dceb0e at 1.2 GHz, 0ed8bd8e at 1.1 GHz and 7e3a4eff for ``shift``), together with the project's own
reports that ``make eco2-reports`` wrote on the same layout into ``build/eco2/reports``, the ECO's own check and the
mask comparison. Release 2.1's views of base-01 (final DEF dd45b34e, slow Liberty b40f93e0, netlist 28f530c3, GDS
734c30be) were read as in release 2.1's notes, and the rebuilt base of eco2-01 has the same final DEF.

.. list-table:: What was read and checked in each view
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - checked
     - found
   * - SDC, three files
     - Every port delay against its budget and the reference register's arrivals in the header, the two functional
       SDC against each other, and every port's setup and hold slack under each file against the block's constraints
       on the final layout at SS (``make port-offset``).
     - All 796 port delays of each file equal the budget plus or minus the reference register's arrival to the
       header's rounding. The functional SDC differ only in the period, the half-period budgets of ``core_rst_n``,
       ``scan_en`` and the ``core_clk`` scan ports, and the ``set_max_delay`` of the two crossing directions. No port
       reads looser than under the block's constraints, and the outputs read stricter as in section Port timing.
   * - LEF abstract
     - The outline and every pin against release 1.1's abstract (the comparison of ``make lef-compare``, run on the
       built files), and the file's sha256 against release 1.1's.
     - Passed against release 1.1's and release 2.1's (402 pins, 428 pin shapes, ``make eco2-lef-compare``), and
       the file is release 1.1's, 2.0's and 2.1's byte for byte.
   * - Liberty, SS and FF
     - The view sessions' logs, the ``minimum_period`` and clock tree path arcs, the pins, and ``make view-check``.
     - 768 delay tables scaled to the derated arrivals and no check table raised at either corner, 402 pins,
       ``minimum_period`` of ``core_clk`` 798.7 ps (SS) and 503.3 ps (FF). The view check passed, with the gaps
       under Port timing.
   * - trunk report
     - The clock report, the slew report in both modes at SS, FF and TT, and the threshold report.
     - The figures of section Clocks. No clock or data pin is over its slew limit (worst 45.5 ps on a clock pin and
       73.3 ps on a data pin, both at SS), and SLVT cells are 7.7% of 84,498.
   * - netlist, SPEF
     - The scan chains with ``make scan-sim`` and a trace of the spare flip-flops in them, the spare cells in the
       final DEF, both resets from X with ``make xreset-sim`` on the RTL and the netlist, and the SPEF's header and
       units.
     - Every chain shifted, with the lengths and inversions given under Scan. 552 spare cells in 48 groups, all
       FIXED, 12 of them rewired as the ECO's table says and the rest on their ties (``make eco2-check``). Neither
       the patched RTL nor the netlist had an unknown control output in 800 samples after the resets. The two SPEF
       are the same file.

The whole sign-off of the 1.2 GHz grade on the ECO's layout (``signoff/pusch_drm_eco2_1200mhz.toml``) read the
ECO's final DEF and the patched copy of the sources and ended in SIGNOFF PASS, with 30 checks passed and none failed,
DRC and LVS of the GDS included. Its frozen check compared the layout with release 2.1's final DEF as ``make``
rebuilds it and found no change in the base layers, pins, pin order, outline and the V7, M8, V8 and M9 layers, with
no cell added, removed, moved or resized. Its equivalence checks compared the ECO's netlist with the patched RTL
and its synthesis. It ran without the release bars, which the release run applies, and its one fault that runs
outside a release was caught. Its DRC deck covered 84 of the die's 420 windows, and its LVS traced the GDS's metal
and vias to the cells' pins, because the kit has no LVS deck. Its report gave the drop, the power and the sign-off
slack quoted above. The whole sign-off of the 1.1 GHz grade on the ECO's layout (``signoff/pusch_drm_eco2.toml``)
ended in SIGNOFF PASS in the same way, with 30 checks passed. Release 2.1's layout is signed off by its own two
configurations, as its notes say. The release run release-2.2 then rebuilt both layouts from a clean checkout and
ran all four sign-offs under the release bars (runs/release-2.2.rst).

Not read or not checked by us: the GDS (the sign-off's DRC and LVS read it), the views at TT, the netlist's function
(equivalence and gate-level simulation are the sign-off's), the parasitics against another extractor, the written SDC at
FF (the FF column of the slack table uses the view check's delays resolved at FF), the view check at 909 ps, the pin
access and grid connection in a trial parent with this abstract (the same file as release 1.0's, whose pins and straps
were tried), the Liberty views in a parent's own timing beyond the wrapper of ``make view-check``, the port timing
tables of section Port timing on the ECO's layout (they are release 2.1's; the ECO's port offset report passed and
moved the AHB-Lite port delays by 0.1 ps), a gate-level simulation of the ECO's netlist with delays, and a whole parent
flow.
