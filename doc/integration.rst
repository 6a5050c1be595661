===============================
pusch_drm: integration notes
===============================

``pusch_drm`` is a hard block on ASAP7 with two clocks, ``core_clk`` at 1.1 GHz and ``fab_clk`` at 400 MHz, an LLR
input on its west edge, the decoder output on its east edge, and an AHB-Lite slave with status and scan on its south
edge. The processor carries six instances of it, one per PUSCH pipeline. What the block does at its ports and
registers is in the interface description, and the reasons are in the specification.

These notes describe release 1.1, which is release 1.0's routed layout with ECO 1 joined to it. ECO 1 adds the
CB_LONG event (specification, sections Changes after release 1.0 and ECO 1) and leaves the rest of the block's
behaviour as it was. The figures below were read from the views of ECO build eco1-05 (final DEF sha256 34b09e52),
which ``make eco1-handoff`` wrote on the final database of release 1.0 (runs route-10 and release-1.0, final DEF
sha256 69a286df), and from the project's own reports on the same layout. The static drop and the power are in no
view, and come from the release run release-1.1, which rebuilt the same final DEF and views from a clean checkout
and read them in its whole sign-off of each release.

Views
=====

Release 1.1's views come from ``make eco1-handoff``, which builds release 1.0's final database where it is missing,
joins ECO 1 to it and writes every view below but the clock report into ``build/eco1/final``. ``make eco1-reports``
writes the clock report into ``build/eco1/reports/clock.txt``, beside the project's other reports of that layout.
Release 1.0's views still come from ``make handoff`` (one target a view, such as ``make lef``) in
``build/flow/final``, and its clock report from ``make clock-report``. ``make signoff`` rebuilds both releases from
the RTL and then runs the sign-off checks and the project's own reports of each.

.. table:: Delivered views of release 1.1

   ==================  ==========================  ========================================================
   view                file                        contents
   ==================  ==========================  ========================================================
   GDS                 ``pusch_drm.gds``           final layout, with the bank and FIFO macros as empty
                                                   cells because the kit's ``fakeram_256x128`` and
                                                   ``fakeregfile_128x64`` have no layout
   LEF abstract        ``pusch_drm.lef``           outline, signal pins, ``core_clk`` and ``fab_clk`` as
                                                   clock pins (``USE CLOCK``), the M9 supply straps, and M1
                                                   to M9 blocked over the whole outline
   Liberty             ``pusch_drm.slow.lib``,     one view per corner, ``slow`` (SS) and ``fast`` (FF),
                       ``pusch_drm.fast.lib``      each written in a session of its own from the functional
                                                   constraints, with their derates in every arc and a
                                                   margin of 1.5 ps on every setup and hold check
   netlist             ``pusch_drm.v``             Verilog of the final layout, scan chains and clock tree
                                                   included, without the physical-only cells
   SPEF                ``pusch_drm.slow.spef``,    parasitics of the final layout, one file per corner (the
                       ``pusch_drm.fast.spef``     kit has one set of extraction rules, so the two are
                                                   equal)
   SDC                 ``pusch_drm.func.sdc``,     constraints of the ``func`` and ``shift`` modes at SS
                       ``pusch_drm.shift.sdc``     with aging and OCV, port delays as numbers from the clock
                                                   ports
   clock trunk report  ``clock.txt`` in            insertion delay, skew and trunk wire by layer for both
                       ``build/eco1/reports``      clocks
   ==================  ==========================  ========================================================

``make eco1-handoff`` also writes the final report of the ECO's layout (``build/eco1/reports/final/figures.txt``)
and prints the trunk wire of both clocks on M6 and M7 from its final DEF. Times are in ps and loads in fF in the SDC
and Liberty views, and in ns and pF in the SPEF.

ECO 1 keeps release 1.0's outline, pins, power grid and clock trunk. The abstract of release 1.1 is therefore the
same file that the current scripts write for release 1.0, and the next section holds for both releases.

Outline and pins
================

The outline is frozen with the RTL. The die is 279.18 x 141.75 um, around a core of 274.86 x 137.43 um that the
flow sized at 52% utilization from the synthesis of the frozen RTL, with 2.16 um on each side for the pins and the
power grid. The bank row fills the north part of the core, so the north edge has no pins.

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

Each pin is a 0.024 um wide shape that reaches 0.084 um into the die from its edge, on a track of the block. The
block must therefore be placed on the parent's track grid (``place_macro`` snaps it there). In a trial parent the
router reached pins on all three edges without a violation at x = 25.008 um, but found no access to the M5 pins at
x = 25.000 um. Signals use M1 to M7 inside the block, and the abstract blocks M1 to M9 over the whole outline, so the
parent routes no signal over the block. The abstract declares ``core_clk`` and ``fab_clk`` as clock pins
(``USE CLOCK``) and every other pin as a signal pin.

Clocks
======

``core_clk`` enters at the southwest corner, where the processor's spine ends, and ``fab_clk`` enters on the south
edge beside the AHB-Lite pins. The two clocks are asynchronous, and every crossing between them is inside the block.
Both run at 10 ns in the ``shift`` mode.

The ``core_clk`` tree is a trunk of placed buffers on M6 along the south strip, M7 branches in every slice channel
and in the gather region, and 37 taps with the tree builder's leaf level below them. The banks' clock pins hang
on the register tree. ECO 1 changed no net of either trunk. Its five flip-flops hang on leaf nets that were there
before, two of ``core_clk`` and one of ``fab_clk``.

.. table:: Clock trees at SS with aging and OCV, release 1.1 (eco1-05)

   ===================================================  ============  ===========
   figure                                               ``core_clk``  ``fab_clk``
   ===================================================  ============  ===========
   register and macro clock pins                        11,404        1,033
   insertion delay (latest arrival)                     321.4 ps      144.1 ps
   skew (spread of the arrivals), limit 80 ps           32.9 ps       12.9 ps
   latency skew of the final report                     72.7 ps       35.4 ps
   timer's setup skew (``report_clock_skew``)           97.6 ps       100.1 ps
   mean arrival at the registers, SS                    282.7 ps      127.1 ps
   mean arrival at the registers, FF                    189.4 ps      83.5 ps
   trunk wire on M6 and M7, limit 90%                   94.8%         98.1%
   ===================================================  ============  ===========

The insertion delay is the latest arrival of the rising edge at a register or macro clock pin, and the skew is the
latest minus the earliest of those arrivals, all taken late at SS with the aging and OCV derates. That spread is the
figure held to 80 ps, and the clock report gives it with the insertion and the trunk wire. The timer's own figures
answer other questions and come out larger. The final report's latency skew, like ``report_clock_latency``, sets
the latest late arrival against the earliest early one, so it adds the gap between the late derate (1.092) and
the early one (0.95) over the whole insertion, 39.8 ps here. ``report_clock_skew`` works on launch and capture pairs.
It also adds the setup uncertainty (27 ps on ``core_clk``, 75 ps on ``fab_clk``) and takes back the common path of
the pair (15.8 ps), and its worst pair ends at the clock pin of a clock gate, which sees the edge 15 ps before the
earliest register. The mean arrival, which takes each register midway between its early and late arrival, is the
one that the SDC views name in their header.

Against release 1.0 the latest arrival grew by 0.7 ps on both clocks and the mean arrival by 0.7 ps (SS) and 0.5 ps
(FF) on ``core_clk``. The latest ``fab_clk`` sink is now one of the new flip-flops (``u_event_sync.fab_cb_long``),
which widens that clock's spread from 12.3 to 12.9 ps. The trunk wire below is the same as in release 1.0.

.. table:: Trunk wire by layer (um), clock nets above the leaf nets

   ============  =====  =====  =====  =====  ======  ======  ======
   clock         M2     M3     M4     M5     M6      M7      total
   ============  =====  =====  =====  =====  ======  ======  ======
   ``core_clk``  65.3   78.6   29.7   31.1   1977.7  1759.9  3942.3
   ``fab_clk``   2.0    1.5    1.9    1.9    163.9   221.4   392.8
   ============  =====  =====  =====  =====  ======  ======  ======

The port budgets below count from the mean arrival at the block's registers, not from the clock pin. The parent must
therefore balance its own clock tree against the block's insertion, so that its registers that exchange data with
the block see the edge when the block's registers do, 282.7 ps after the edge at ``core_clk`` at SS and 189.4 ps at
FF. The Liberty views give the tree as clock tree paths from the clock pin, 235.8 ps early to 312.0 ps late for
``core_clk`` at SS with an ideal edge at the pin.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks at the pins, timed like data with
half a period outside the block. The parent drives each from a register of its own clock. Either reset must be held
low for at least 16 ``fab_clk`` cycles (40 ns). At power-up both are applied.

A core reset clears the core, empties the input FIFO and the descriptor queue, and sets FLUSHED in EVENTS. It then
writes zero into both bank sets for 256 ``core_clk`` cycles (233 ns), with ``llr_in_ready`` and ``llr_out_valid`` low
and pushes refused. After that the block discards input beats until the next beat with ``llr_in_first``.

A fabric reset clears the AHB-Lite slave and its registers, except FLUSHED. It keeps the descriptor queue and
everything in the core, so the LLR ports run on through it. An AHB-Lite access addressed during the reset, or in the
first cycle after it, waits with ``ahb_hreadyout`` low and is executed once the reset has ended.

The state that ECO 1 added follows the same rules. CB_LONG (EVENTS bit 6) and its enable (IRQ_ENABLE bit 6) read 0
after power-up, are cleared by a fabric reset and are kept through a core reset, like every other event but FLUSHED.
A core reset clears the core's record that the last codeblock was complete, so the beats that it discards after the
reset raise no CB_LONG, even for a codeblock that was complete before the reset began.

Power
=====

The block's supply pins are the vertical M9 straps of its grid, 14 for VDD and 14 for VSS, each 1.6 um wide on a
20 um pitch with the VSS strap 2 um west of its VDD strap, from y = 2.151 um to 139.599 um. M9 is blocked over the
block in the abstract, and Pad is free, so the parent joins the straps from its own Pad straps with V9 cuts (a macro
grid with ``add_pdn_connect -layers {M9 Pad}``). In a trial parent with Pad straps of 2 um on a 12 um pitch, the grid
generator placed 322 V9 arrays onto the block's straps.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The whole sign-off run
release-04 on release 1.0's layout fed every M9 strap as an ideal supply over its whole length and read the block's
drop at 0.7 V with the workload's power. The parent's share is the rest. ECO 1 left the grid as it was and added 172
cells to release 1.0's 85,413. The release run release-1.1 read release 1.1's drop the same way, equal to release
1.0's to 0.1 mV, so the parent's share stays as it was.

.. table:: The parent's share of the static drop, for each instance

   ===========  ======  ===============================  ===============================
   release      rail    block                            parent's share at 0.7 V
   ===========  ======  ===============================  ===============================
   1.0          VDD     1.86% (13.0 mV), release-04      1.14% (8.0 mV)
   1.0          VSS     2.10% (14.7 mV), release-04      0.90% (6.3 mV)
   1.1          VDD     1.86% (13.0 mV), release-1.1     1.14% (8.0 mV)
   1.1          VSS     2.10% (14.7 mV), release-1.1     0.90% (6.3 mV)
   ===========  ======  ===============================  ===============================

The parent's drop is measured from its bumps to every point of each instance's M9 straps, with all six instances
drawing at once, about 134 mA each (0.80 A for six) at the 93.9 mW that the whole sign-off run release-04 read for
the workload on release 1.0's layout. The release run release-1.1 read 93.9 mW for the workload on release 1.1's layout
too (93.91 against 93.90 mW).
The drop along the block's own straps between the parent's feed points counts into the parent's share, because the
block was judged with the whole strap held at the supply. The block's figures are estimates, since the SRAM powers
are the stated 3.5 and 1.5 mW and not the macros' own.

Port timing
===========

Each budget is the part of the clock period that lies outside the block, for both directions of its ports, as the
constraints apply it with a BUFx4 driver and a load of 8 fF at each port.

.. table:: Port budgets

   ===============================  ============  =================  ============
   ports                            clock         ``func``           ``shift``
   ===============================  ============  =================  ============
   ``llr_in_*``                     ``core_clk``  365 ps of 909 ps   25% of 10 ns
   ``llr_out_*``                    ``core_clk``  455 ps of 909 ps   25% of 10 ns
   ``ahb_*``, ``sts_*``             ``fab_clk``   1.25 ns of 2.5 ns  25% of 10 ns
   ``core_rst_n``                   ``core_clk``  50%                50%
   ``scan_en``                      ``core_clk``  50%                25%
   ``scan_in``, ``scan_out`` 0-13   ``core_clk``  50%                25%
   ``fab_rst_n``                    ``fab_clk``   50%                50%
   ``scan_in``, ``scan_out`` 14-15  ``fab_clk``   50%                25%
   ===============================  ============  =================  ============

The constraints count each budget from a register near the mean arrival, which the parent cannot name. The SDC views
therefore give every port delay as a number from the clock port, resolved against the final tree at SS with aging
and OCV. An input delay adds that register's late arrival to its ``-max`` value and its early arrival to its ``-min``
value, so it times exactly as the constraints do. An output delay subtracts them the other way round and gives up the
common-path credit that the register had, so the written outputs are 10 to 26 ps stricter than the constraints.

.. table:: Port delays resolved at SS with aging and OCV

   ============  ==================  ==============  ========  ==============  ========
   clock         reference register  input -max      input     output -max     output
                 early, late                          -min                      -min
   ============  ==================  ==============  ========  ==============  ========
   ``core_clk``  257.5, 307.8 ps     budget + 307.8  257.5     budget - 257.5  -307.8
   ``fab_clk``   115.3, 140.8 ps     budget + 140.8  115.3     budget - 115.3  -140.8
   ============  ==================  ==============  ========  ==============  ========

For example, data into ``llr_in_data`` must arrive at most 672.8 ps and at least 257.5 ps after the ``core_clk``
edge at the block's pin. The reference register of ``core_clk`` differs from release 1.0's, and the four arrivals
moved by 2.0 ps at most. The worst port slacks that remain are given below, at SS from the written
SDC and at FF from the functional constraints. Both were timed in sessions of one corner on the flow's extraction of
the final layout. There the worst setup at the ports at SS is 31.2 ps (at ``llr_in_first``), and that of the whole
block 29.3 ps, on a path inside it that ECO 1 changed (the event tag, into ``u_cb_ctrl.ev_tag[5]``). The worst hold
at FF is 11.2 ps. The flow's final report loads both corners in one session, in which the constraints take another
reference register (303.8 ps late at SS). It reads 35.2 ps of setup on the ``llr_in_first`` path, and the same
29.3 ps on the event tag path.

.. table:: Worst slack at the ports in ``func``, release 1.1

   ===============================  ==========  ========  ========
   ports                            setup, SS   hold, SS  hold, FF
   ===============================  ==========  ========  ========
   ``llr_in_*`` inputs              31.2 ps     57.4 ps   21.0 ps
   ``llr_in_ready``                 81.4 ps     198.6 ps  120.1 ps
   ``llr_out_*`` outputs            40.7 ps     63.3 ps   37.0 ps
   ``llr_out_ready``                65.7 ps     68.3 ps   31.6 ps
   ``ahb_*`` inputs                 843.4 ps    43.6 ps   16.8 ps
   ``ahb_*``, ``sts_*`` outputs     427.4 ps    145.3 ps  73.6 ps
   ``core_rst_n``                   166.2 ps    83.6 ps   34.3 ps
   ``fab_rst_n``                    1015.6 ps   49.2 ps   19.5 ps
   ``scan_in``                      141.0 ps    64.1 ps   23.1 ps
   ``scan_out``                     69.4 ps     89.8 ps   54.8 ps
   ===============================  ==========  ========  ========

Two ports lost more than a few ps to ECO 1, and both keep a wide margin. The setup of ``llr_in_ready`` fell from
111.9 to 81.4 ps, because new gates take the core reset from a buffered net on its path from ``core_rst_q`` and
load it. ``ahb_hrdata[6]`` fell from 507.4 to 427.4 ps through the new read multiplexer of bit 6 of EVENTS and
IRQ_ENABLE, and it is now the worst of the AHB-Lite and status outputs.

The Liberty views carry the block's timing from its pins, with the derates of the constraints already in every arc (at
SS the 5% OCV with 4% aging on top and 10% on the macros, at FF the 5% OCV). The parent must therefore time the
block's cell at a derate of 1.0, for example ``set_timing_derate -cell_delay -late 1.0`` and ``-early 1.0`` on
``[get_lib_cells pusch_drm_slow/pusch_drm]``, or it counts them twice. The views are written without port drivers, so
the parent's own drivers and loads apply. They time the ``func`` mode, so ``scan_en`` has no arc (it is held at 0),
and neither have the inputs that the block does not read (``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hwdata[31:30]``) or the outputs tied low (``ahb_hrdata[31:30]``).

A view must never read better than the block. Every setup and hold table of both views therefore carries a margin of
1.5 ps, and none starts looser than the block's own timing. The timing model that the router writes leaves out paths
that pass an arc from one output pin of a cell to another. The kit's full adder has such an arc, from its carry
output ``CON`` to its sum output ``SN``, and the tightest hold path from a rising ``llr_in_valid`` to
``u_llr_in_fifo.held[1]`` passes it (``CI`` falls, ``CON`` rises and ``SN`` falls). The model took the path through
the direct arc from ``CI`` to ``SN`` instead, so the release 1.0 views read 2.28 ps (SS) and 1.62 ps (FF) too much
hold slack for that edge of ``llr_in_valid``, and at SS also of ``llr_in_first``, whose hold path meets the same
adder. Taken over both edges of the port, this was the 0.9 ps (SS) and 1.1 ps (FF) seen at ``llr_in_valid`` before.
The view script now times the setup and hold of every input edge in its own session and raises each check table whose
first entry, with ideal edges at the pin and at the clock port, is looser than that, by the difference. For release
1.1 it raised the same tables as for release 1.0, the hold of a rising ``llr_in_valid`` and ``llr_in_first`` by 2.28
ps at SS and that of a rising ``llr_in_valid`` by 1.61 ps at FF. The margin covers what remains. A parent reads the
tables between their slew points, and its driver's delay into the pin's lumped capacitance comes out longer than into
the block's own wire. With the constraints' BUFx4 drivers this left the release 1.0 views up to 1.13 ps optimistic
for hold (``llr_in_data[7]`` at SS), and with ideal 15 ps edges at every port up to 1.06 ps for setup.


``make view-check`` compares both views with the block port by port. It times each view as the only cell of a wrapper
with the constraints' port delays, drivers and loads, each delay resolved to a number against the clock tree at that
corner, and the view's cell at a derate of 1.0. It compares the setup and hold slack of every input edge and the
early and late arrival of every output edge with a session of the block at the same corner on its extracted
parasitics, and fails where a view reads more than 0.1 ps better than the block, or where a figure is missing on
either side. ``VIEW_LAYOUT`` names the folder of the layout and its views (``build/flow/final`` by default), and
``make eco1-reports`` runs the check on ``build/eco1/final``. A gap below is how much better the view reads than the
block, in slack at an input and in an earlier late arrival or a later early arrival at an output, so a positive gap
is optimistic.


.. table:: Largest gaps of the views against the block, release 1.1 (eco1-05)

   ====  ============  ===============  =====================================  =====================================
   view  figure        release 1.0 as   release 1.1                            release 1.1
                       first delivered  most optimistic                        most pessimistic
   ====  ============  ===============  =====================================  =====================================
   slow  input setup   +0.15 ps         -1.35 ps (``scan_in[5]`` rise)         -2.96 ps (``llr_in_data[7]`` fall)
   slow  input hold    +2.15 ps         -0.37 ps (``llr_in_data[7]`` fall)     -7.57 ps (``ahb_hready`` rise)
   slow  output late   -0.32 ps         -0.31 ps (``ahb_hrdata[6]`` rise)      -0.60 ps (``llr_out_data[50]`` rise)
   slow  output early  +0.04 ps         +0.04 ps (``llr_out_data[50]`` fall)   -0.27 ps (``llr_out_data[103]`` fall)
   fast  input setup   +0.10 ps         -1.40 ps (``scan_in[7]`` rise)         -2.63 ps (``llr_in_data[7]`` fall)
   fast  input hold    +1.52 ps         -0.56 ps (``llr_in_data[7]`` fall)     -4.27 ps (``ahb_hready`` rise)
   fast  output late   -0.16 ps         -0.16 ps (``llr_out_data[50]`` fall)   -0.36 ps (``llr_in_ready`` rise)
   fast  output early  +0.04 ps         +0.04 ps (``llr_out_data[56]`` rise)   -0.13 ps (``llr_in_ready`` fall)
   ====  ============  ===============  =====================================  =====================================

The release 1.0 views as first delivered failed this check at 387 input edges, all but two of them by 0.1 to
1.13 ps. The views of release 1.1 pass it, and so do release 1.0's views as the current scripts write them, whose
largest gaps differ from those above by at most 0.01 ps. The hold checks at ``llr_out_ready`` and ``ahb_hready``
are stricter than the block for a reason that was not looked into beyond the hold exceptions between the clocks,
which the model leaves out but which do not touch these paths. A parent therefore gives up at most 7.6 ps of hold at
an input against the block's own timing, and 3.0 ps of setup.

Scan
====

The block is full scan with 16 chains that never leave their clock domain. Chains 0 to 13 (``scan_in[13:0]`` to
``scan_out[13:0]``) run on ``core_clk`` and chains 14 and 15 on ``fab_clk``, with balanced lengths within each
clock. ``scan_en`` high shifts every chain and opens every clock gate through its test enable. Shifting runs at 10 ns
on both clocks, and the ``shift`` SDC gives its budgets. ``scan_en`` reaches its flops through a buffer tree timed at
the shift period, so it must change only between shift and capture and not at the functional clock rate.

ECO 1 put each of its five flip-flops into the chain of the nearest scan flip-flop of the same clock, one each into
chains 0 and 2 and three into chain 14. In release 1.1 the chains on ``core_clk`` hold 813 or 814 flops, and chains
14 and 15 hold 518 and 515. Some chains invert their data, because they pass through inverting scan outputs. In both
releases the chains of odd length invert and the others do not, so chains 0, 2 and 14 invert in release 1.0 and not
in release 1.1, and test patterns of release 1.0 do not fit release 1.1. ``make scan-sim`` shifts a pattern through
every chain of release 1.0's netlist and lists each chain's length and whether it inverts, and
``make eco1-reports`` does the same for release 1.1.

Descriptor rules for software
=============================

Software stages a descriptor in the DESC registers and pushes it with a write to PUSH (interface description, section
Registers). Only 32-bit accesses are taken. The block refuses a push with an ERROR response and sets DESC_REFUSED
unless every rule below holds, and also when the queue holds eight descriptors or while STATUS bit 5 (core ready) is
low during a core reset and its sweep.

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
assumes that fewer than 128 codeblocks or descriptors are missing in a row (specification, section Tags). The
demapper must therefore tag the codeblocks in the same sequence as software tags the descriptors. Beats may arrive
before their descriptor and wait in the input FIFO, which takes 131 beats. A core reset sets FLUSHED and loses every
queued descriptor and every codeblock inside the block. Software waits for STATUS bit 5 and then pushes again the
descriptors of the codeblocks that are sent again, and the tag rule discards any descriptor whose codeblock never
comes.

Long codeblocks
===============

Release 1.1 reports a codeblock that gets more beats than its descriptor asks for. The codeblock is complete after
ceil(E/Qm/2) beats and is drained as usual, and the block discards every further beat up to the next beat with
``llr_in_first``. The first of these sets CB_LONG (EVENTS bit 6, passed to ``sts_irq`` by IRQ_ENABLE bit 6) and
writes the codeblock's tag to ERROR_TAG[7:0]. For example, a descriptor with E = 1,024 at Qm = 8 asks for 64 beats.
If the demapper sends 80, the decoder gets the codeblock of the first 64 beats, beat 65 sets CB_LONG, and beats 66 to
80 are discarded without another event. The output looks normal, so CB_LONG is the only sign that the demapper and
the descriptor disagree on E or Qm, and software should treat that codeblock as it treats one closed short
(CB_SHORT). ERROR_TAG[7:0] is shared with CB_SHORT and CB_DROPPED, and holds the tag of the latest of these events in
the order in which the core met them.

The order of CB_LONG and the same codeblock's CB_DONE is free (interface description, section Requests that meet).
CB_LONG follows the first extra beat whenever it arrives, before the last word leaves or long after, so a CB_DONE
does not mean that its codeblock had the right length. CB_LONG is set no later than the CB_DONE of the next codeblock
bound, so software that must know waits for that CB_DONE before it trusts a codeblock. The last codeblock before a
pause stays open to CB_LONG until the next first beat arrives. Beats of a dropped codeblock, beats after a core reset
and beats with no codeblock bound raise nothing. Release 1.0 discards extra beats without an event, and bit 6 of its
EVENTS and IRQ_ENABLE reads 0.

What rests on typical-only SRAM views
=====================================

The kit gives ``fakeram_256x128`` and ``fakeregfile_128x64`` one typical Liberty view and no layout. The following
therefore rest on that view or on stated figures, and are estimates:

* setup and hold of every path into and out of the eight banks and the two FIFO macros, at both corners, where the
  macros get 10% early and late (and 4% aging at SS) on their typical delays,
* the macros' clock pins in the tree (243.0 to 310.3 ps at SS) and their load on it,
* the ``minimum_period`` of both clocks in the Liberty views, which takes the internal paths through the macros too,
* power and the static drop, which take 3.5 mW per bank and 1.5 mW per FIFO macro,
* the GDS, which holds the macros as empty cells named ``fakeram_256x128`` and ``fakeregfile_128x64``, so that the
  parent's DRC and LVS see nothing inside them until real layouts are merged under those names.

No port arc passes through a macro, because every port is registered inside the block. Simulation uses the project's
own models of both macros (``tb/models``), not the kit's.

Six instances
=============

The same views serve all six instances. The instances share nothing inside. Each has its own AHB-Lite select on the
fabric bus, its own interrupt and busy outputs, its own LLR input from its pipeline's demapper and its own output to
its decoder. Each takes ``core_clk`` at its own southwest corner and its own share of the parent's drop budget, and its
reset pins act on that instance alone.

Views read for these notes
==========================

We read every view of release 1.1 as ``make eco1-handoff`` wrote it for ECO build eco1-05 (final DEF sha256
34b09e52, LEF f0751361, slow Liberty b6c72720, fast Liberty 186a01db), once as the parent will read it, and compared
each with release 1.0's view of the same kind as the current scripts write it (final DEF sha256 69a286df). The
project's own reports that ``make eco1-reports`` makes were run on the same views: the clock report, the slew and
threshold reports, the scan shift, the reset from X and the view check.

.. list-table:: What was read and checked in each view
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - checked
     - found
   * - SDC, both modes
     - Every port delay against its budget and the reference register's arrivals in the header, and every other
       line against release 1.0's SDC. Both written SDC were timed on the final layout against the constraints.
     - All 796 port delays of each mode equal the budget and the reference register's arrival, to the 0.05 ps of
       the header's rounding, and every other line is release 1.0's. The ``func`` SDC gives the same worst setup
       (29.3 ps) and hold (28.2 ps) as the constraints, with the outputs 10 to 26 ps stricter. The ``shift`` SDC
       gives the same worst hold, and no setup slack below 4.7 ns.
   * - LEF abstract
     - The file against release 1.0's abstract, and the pins, die area and power grid of the final DEF against
       release 1.0's.
     - The abstract is the same file as release 1.0's, with ``USE CLOCK`` on ``core_clk`` and ``fab_clk``. The
       DEF's pins, die area and special nets are unchanged, so the trial parent was not routed again.
   * - Liberty, SS and FF
     - The libraries read in each session, the check tables that the view script raised, the pins, and
       ``make view-check`` (section Port timing) on the views of release 1.1 and, for comparison, on release 1.0's.
     - The same libraries as for release 1.0, the same two raised tables (section Port timing) and the same 402
       pins. Both releases pass the check, with no figure more than 0.04 ps better than the block and no largest
       gap more than 0.01 ps apart between them. Only the ports named under Port timing have no arc.
   * - GDS
     - Read with KLayout: the top cell, the cell and via instances against the DEF, the macro cells and their
       places, and the pin labels, against release 1.0's GDS.
     - 520,024 cell instances as in the DEF (520,340 in release 1.0, since the ECO's cells took the place of 488
       filler cells), 8 banks and 2 FIFO macros as empty cells at release 1.0's places and orientations, and 402
       pin labels.
   * - trunk report
     - Wire by layer of both clocks, from the clock report and from the final report's reader of the DEF, and the
       clock report of release 1.0's layout by the same script. The slew report in both modes at SS, FF and TT,
       and the threshold report.
     - The two readers agree, and the wire by layer is release 1.0's. The insertion and spread are as in section
       Clocks. No clock or data pin is over its slew limit (worst 45.7 ps on a clock pin and 78.4 ps on a data
       pin, both at SS), and SLVT cells are 6.6% of 85,585.
   * - netlist, SPEF
     - Instance count against the final report, physical-only cells, the scan chains with ``make scan-sim``
       (also on release 1.0's netlist), both resets from X with ``make xreset-sim`` on the patched RTL and the
       netlist, and the SPEF's header and units.
     - 85,595 instances (85,585 cells and the 10 macros) and no physical-only cells. Every chain shifted, with the
       lengths and inversions given under Scan. Neither the RTL nor the netlist had an unknown control output in
       818 samples after the resets. The two SPEF are the same file.

Not read or not checked: the views at TT, the netlist's function (equivalence and gate-level simulation are the
sign-off's), the parasitics against another extractor, DRC and LVS of the GDS (the sign-off's), the static drop and
the workload's power (the release run's), the pin access and the trial parent with the abstract of
release 1.1 (the same file as release 1.0's, whose pin shapes were tried), the Liberty views of release 1.1 with
other drivers or with ideal edges at the ports (tried only on release 1.0's views of the same scripts), the Liberty
views in a parent's own timing beyond the wrapper of ``make view-check``, and a whole parent flow beyond the routing
and grid trials of release 1.0.
