===============================
pusch_drm: integration notes
===============================

``pusch_drm`` is a hard block on ASAP7 with two clocks, ``core_clk`` at 1.1 GHz and ``fab_clk`` at 400 MHz, an LLR
input on its west edge, the decoder output on its east edge, and an AHB-Lite slave with status and scan on its south
edge. The processor carries six instances of it, one per PUSCH pipeline. What the block does at its ports and
registers is in the interface description, and the reasons are in the specification.

The figures below were read from the views of the layout of run route-10 (RTL commit 34ac759, flow commit 5bc5e37,
final DEF sha256 69a286df), as ``make handoff`` wrote them for that run, and from ``make clock-report`` on the same
layout. Figures of the static drop and the power come from the whole sign-off run release-04 of this layout, since no view
carries them. The release run release-1.0 rebuilt the same final DEF and the same views from a clean checkout, and
read the same drop and power. The Liberty views and the LEF abstract were then written again from that layout by the
changed view scripts of the reading views-1.1 (section Views read for these notes), and their figures are that
reading's.

Views
=====

Every view is built from a clean checkout by ``make``, and ``make handoff`` builds all but the clock report.
``make signoff`` rebuilds every step from the RTL and then runs the sign-off checks and the project's own reports.

.. table:: Delivered views

   ==================  =====================  ==================================================================
   view                target                 contents
   ==================  =====================  ==================================================================
   GDS                 ``make gds``           final layout, with the bank and FIFO macros as empty cells because
                                              the kit's ``fakeram_256x128`` and ``fakeregfile_128x64`` have no
                                              layout
   LEF abstract        ``make lef``           outline, signal and clock pins, the M9 supply straps, and M1 to M9
                                              blocked over the whole outline
   Liberty             ``make lib``           one view per corner, ``slow`` (SS) and ``fast`` (FF), each written
                                              in a session of its own from the functional constraints, with
                                              their derates in every arc and a margin of 1.5 ps on every setup
                                              and hold check
   netlist             ``make netlist``       Verilog of the final layout, scan chains and clock tree included,
                                              without the physical-only cells
   SPEF                ``make spef``          parasitics of the final layout, one file per corner (the kit has
                                              one set of extraction rules, so the two are equal)
   SDC                 ``make sdc``           constraints of the ``func`` and ``shift`` modes at SS with aging
                                              and OCV, port delays as numbers from the clock ports
   clock trunk report  ``make clock-report``  insertion delay, skew and trunk wire by layer for both clocks
   ==================  =====================  ==================================================================

The views land in ``build/flow/final`` and the clock report in ``build/reports/clock.txt``. ``make final-report``
also prints the trunk wire of both clocks on M6 and M7 from the final DEF. Times are in ps and loads in fF in the
SDC and Liberty views, and in ns and pF in the SPEF.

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
on the register tree.

.. table:: Clock trees at SS with aging and OCV, route-10's layout

   ===================================================  ============  ===========
   figure                                               ``core_clk``  ``fab_clk``
   ===================================================  ============  ===========
   register and macro clock pins                        11,402        1,030
   insertion delay (latest arrival)                     320.7 ps      143.4 ps
   skew (spread of the arrivals), limit 80 ps           32.9 ps       12.3 ps
   latency skew of the final report                     72.6 ps       34.9 ps
   timer's setup skew (``report_clock_skew``)           97.6 ps       100.0 ps
   mean arrival at the registers, SS                    282.0 ps      126.8 ps
   mean arrival at the registers, FF                    188.9 ps      83.3 ps
   trunk wire on M6 and M7, limit 90%                   94.8%         98.1%
   ===================================================  ============  ===========

The insertion delay is the latest arrival of the rising edge at a register or macro clock pin, and the skew is the
latest minus the earliest of those arrivals, all taken late at SS with the aging and OCV derates. That spread is the
figure held to 80 ps, and the clock report gives it with the insertion and the trunk wire. The timer's own figures
answer other questions and come out larger. The final report's latency skew, like ``report_clock_latency``, sets
the latest late arrival against the earliest early one, so it adds the gap between the late derate (1.092) and
the early one (0.95) over the whole insertion, 39.7 ps here. ``report_clock_skew`` works on launch and capture pairs.
It also adds the setup uncertainty (27 ps on ``core_clk``, 75 ps on ``fab_clk``) and takes back the common path of
the pair (15.7 ps), and its worst pair ends at the clock pin of a clock gate, which sees the edge 15 ps before the
earliest register. The mean arrival, which takes each register midway between its early and late arrival, is the
one that the SDC views name in their header.

.. table:: Trunk wire by layer (um), clock nets above the leaf nets

   ============  =====  =====  =====  =====  ======  ======  ======
   clock         M2     M3     M4     M5     M6      M7      total
   ============  =====  =====  =====  =====  ======  ======  ======
   ``core_clk``  65.3   78.6   29.7   31.1   1977.7  1759.9  3942.3
   ``fab_clk``   2.0    1.5    1.9    1.9    163.9   221.4   392.8
   ============  =====  =====  =====  =====  ======  ======  ======

The port budgets below count from the mean arrival at the block's registers, not from the clock pin. The parent must
therefore balance its own clock tree against the block's insertion, so that its registers that exchange data with
the block see the edge when the block's registers do, 282.0 ps after the edge at ``core_clk`` at SS and 188.9 ps at
FF. The Liberty views give the tree as clock tree paths from the clock pin, 235.2 ps early to 311.3 ps late for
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

Power
=====

The block's supply pins are the vertical M9 straps of its grid, 14 for VDD and 14 for VSS, each 1.6 um wide on a
20 um pitch with the VSS strap 2 um west of its VDD strap, from y = 2.151 um to 139.599 um. M9 is blocked over the
block in the abstract, and Pad is free, so the parent joins the straps from its own Pad straps with V9 cuts (a macro
grid with ``add_pdn_connect -layers {M9 Pad}``). In a trial parent with Pad straps of 2 um on a 12 um pitch, the grid
generator placed 322 V9 arrays onto the block's straps.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The whole sign-off run
release-04 on this layout fed every M9 strap as an ideal supply over its whole length and read the block's drop at
0.7 V with the workload's power. The parent's share is the rest.

.. table:: The parent's share of the static drop, for each instance

   ======  =====================  =============================
   rail    block (route-10)       parent's share at 0.7 V
   ======  =====================  =============================
   VDD     1.86% (13.0 mV)        1.14% (8.0 mV)
   VSS     2.10% (14.7 mV)        0.90% (6.3 mV)
   ======  =====================  =============================

The parent's drop is measured from its bumps to every point of each instance's M9 straps, with all six instances
drawing at once, about 134 mA each (0.80 A for six) at the 93.9 mW that the whole sign-off run release-04 read for
the workload. The drop along the block's own straps between the parent's feed points counts into the parent's share,
because the block was judged with the whole strap held at the supply. The block's figures are estimates, since the
SRAM powers are the stated 3.5 and 1.5 mW and not the macros' own.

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
   ``core_clk``  255.5, 308.5 ps     budget + 308.5  255.5     budget - 255.5  -308.5
   ``fab_clk``   114.9, 140.4 ps     budget + 140.4  114.9     budget - 114.9  -140.4
   ============  ==================  ==============  ========  ==============  ========

For example, data into ``llr_in_data`` must arrive at most 673.5 ps and at least 255.5 ps after the ``core_clk``
edge at the block's pin. The worst port slacks that remain are given below, at SS from the written SDC and at FF from
the functional constraints. Both were timed in sessions of one corner on the flow's extraction of the final layout,
where the worst setup of the whole block at SS is 31.2 ps (at ``llr_in_first``) and its worst hold at FF 11.2 ps.
The flow's final report loads both corners in one session, in which the constraints take another reference register
(302.6 ps late at SS). It reads 37.1 ps of setup on the same path, and its worst setup of 32.4 ps is a path inside
the block that reads the same in both sessions.

.. table:: Worst slack at the ports in ``func``

   ===============================  ==========  ========  ========
   ports                            setup, SS   hold, SS  hold, FF
   ===============================  ==========  ========  ========
   ``llr_in_*`` inputs              31.2 ps     56.2 ps   21.2 ps
   ``llr_in_ready``                 111.9 ps    196.6 ps  111.7 ps
   ``llr_out_*`` outputs            39.3 ps     62.0 ps   40.2 ps
   ``llr_out_ready``                64.4 ps     66.9 ps   31.8 ps
   ``ahb_*`` inputs                 843.6 ps    43.4 ps   16.7 ps
   ``ahb_*``, ``sts_*`` outputs     502.6 ps    145.6 ps  73.7 ps
   ``core_rst_n``                   165.0 ps    82.2 ps   34.5 ps
   ``fab_rst_n``                    1016.0 ps   48.9 ps   19.4 ps
   ``scan_in``                      139.7 ps    63.4 ps   23.8 ps
   ``scan_out``                     68.1 ps     86.9 ps   48.2 ps
   ===============================  ==========  ========  ========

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
hold slack for that edge of ``llr_in_valid``, and at SS also of ``llr_in_first``, whose hold path meets the same adder.
Taken over both edges of the port, this was the 0.9 ps (SS) and 1.1 ps (FF) seen at ``llr_in_valid`` before.
The view script now times the setup and hold of every input edge in its own session and raises each check table
whose first entry, with ideal edges at the pin and at the clock port, is looser than that, by the difference.
The margin covers what remains. A parent reads the tables between their slew points, and its driver's delay into
the pin's lumped capacitance comes out longer than into the block's own wire. With the constraints' BUFx4 drivers
this left the release 1.0 views up to 1.13 ps optimistic for hold (``llr_in_data[7]`` at SS), and with ideal 15 ps
edges at every port up to 1.06 ps for setup.

``make view-check`` compares both views with the block port by port. It times each view as the only cell of a
wrapper with the constraints' port delays, drivers and loads, each delay resolved to a number against the clock
tree at that corner, and the view's cell at a derate of 1.0. It compares the setup and hold slack of every input
edge and the early and late arrival of every output edge with a session of the block at the same corner on its
extracted parasitics, and fails where a view reads more than 0.1 ps better than the block, or where a figure is
missing on either side. ``VIEW_LAYOUT`` names the folder of the layout and its views (``build/flow/final`` by
default). A gap below is how much better the view reads than the block, in slack at an input and in an earlier late
arrival or a later early arrival at an output, so a positive gap is optimistic.

.. table:: Largest gaps of the views against the block, reading views-1.1

   ====  ============  ===============  =====================================  =====================================
   view  figure        release 1.0      views-1.1                              views-1.1
                       most optimistic  most optimistic                        most pessimistic
   ====  ============  ===============  =====================================  =====================================
   slow  input setup   +0.15 ps         -1.35 ps (``scan_in[3]`` rise)         -2.96 ps (``llr_in_data[7]`` fall)
   slow  input hold    +2.15 ps         -0.37 ps (``llr_in_data[7]`` fall)     -7.56 ps (``ahb_hready`` rise)
   slow  output late   -0.32 ps         -0.32 ps (``llr_out_data[103]`` rise)  -0.60 ps (``llr_out_data[50]`` rise)
   slow  output early  +0.04 ps         +0.04 ps (``llr_out_data[50]`` fall)   -0.28 ps (``llr_out_data[103]`` fall)
   fast  input setup   +0.10 ps         -1.40 ps (``scan_in[4]`` rise)         -2.63 ps (``llr_in_data[7]`` fall)
   fast  input hold    +1.52 ps         -0.56 ps (``llr_in_data[7]`` fall)     -4.27 ps (``ahb_hready`` rise)
   fast  output late   -0.16 ps         -0.16 ps (``llr_out_data[50]`` fall)   -0.36 ps (``llr_in_ready`` rise)
   fast  output early  +0.04 ps         +0.04 ps (``llr_out_data[56]`` rise)   -0.14 ps (``llr_in_ready`` fall)
   ====  ============  ===============  =====================================  =====================================

The release 1.0 views failed this check at 387 input edges, all but two of them by 0.1 to 1.13 ps, and the views of
views-1.1 pass it. The hold checks at ``llr_out_ready`` (4.4 ps at SS before the margin) and ``ahb_hready`` (6.1 ps)
are stricter than the block for a reason that was not looked into beyond the hold exceptions between the clocks,
which the model leaves out but which do not touch these paths. A parent therefore gives up at most 7.6 ps of hold at
an input against the block's own timing, and 3.0 ps of setup.

Scan
====

The block is full scan with 16 chains that never leave their clock domain. Chains 0 to 13 (``scan_in[13:0]`` to
``scan_out[13:0]``) run on ``core_clk`` and chains 14 and 15 on ``fab_clk``, with balanced lengths within each
clock. ``scan_en`` high shifts every chain and opens every clock gate through its test enable. Shifting runs at 10 ns
on both clocks, and the ``shift`` SDC gives its budgets. ``scan_en`` reaches its flops through a buffer tree timed at
the shift period, so it must change only between shift and capture and not at the functional clock rate. Some chains
invert their data, because they pass through inverting scan outputs. ``make scan-sim`` shifts a pattern through every
chain of the netlist and lists each chain's length and whether it inverts.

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

What rests on typical-only SRAM views
=====================================

The kit gives ``fakeram_256x128`` and ``fakeregfile_128x64`` one typical Liberty view and no layout. The following
therefore rest on that view or on stated figures, and are estimates:

* setup and hold of every path into and out of the eight banks and the two FIFO macros, at both corners, where the
  macros get 10% early and late (and 4% aging at SS) on their typical delays,
* the macros' clock pins in the tree (242.4 to 309.4 ps at SS) and their load on it,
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

We read every view of route-10's layout once as the parent will read it. The scripts that write the views had not
changed since route-09's layout was read, so this reading compared the views with the notes and with route-09's
views. The reading views-1.1 then wrote the Liberty views and the LEF abstract again from the same final layout
(route-10 and release-1.0, final DEF sha256 69a286df) with the changed view scripts, and checked them as the rows
below say. The other views are release 1.0's.

.. list-table:: What was read and checked in each view
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - checked
     - found
   * - SDC, both modes
     - Derates (0.95 early on cells and nets, 1.092 late on cells and 1.05 on nets, 0.90 and 1.144 on the macros),
       uncertainties, case analysis, crossing bounds, and every port delay against its budget and the reference
       register's arrivals. Both written SDC were timed on the final layout against the constraints.
     - As described, with all 796 port delays of each mode equal to the budget and the reference register's
       arrival. The ``func`` SDC gives the same worst setup (31.2 ps) and hold (28.2 ps) as the constraints, with
       the outputs 10 to 26 ps stricter. The ``shift`` SDC gives the same worst hold, and no setup slack below
       4.7 ns.
   * - LEF abstract
     - Pin sides, layers and places against the pin table, the supply pins and the blocked layers. The trial parent
       was routed again at x = 25.008 um and given its Pad grid again with release 1.0's abstract. In views-1.1 the
       abstract was compared with release 1.0's and read back into OpenROAD.
     - As described. Release 1.0's abstract was the same file as route-09's, and the trial routed without a
       violation and placed 322 V9 arrays onto the straps. The abstract of views-1.1 differs from it only in
       ``USE CLOCK`` on ``core_clk`` and ``fab_clk``, which OpenROAD reads as clock pins.
   * - Liberty, SS and FF
     - The libraries read in each session, and ``make view-check`` (section Port timing) on release 1.0's views and
       on those of views-1.1. The views of views-1.1 were also compared without port drivers, with BUFx2 and
       BUFx12f drivers in place of BUFx4, and with ideal 15 ps edges at every port, in copies of the constraints.
       A copy of the slow view with one hold table lowered by 3 ps was checked to see the check fail.
     - Release 1.0's views were optimistic at 387 input edges, by up to 2.15 ps for hold at ``llr_in_valid``.
       Without drivers, as the first reading of route-10's views timed them, only the hold of a rising
       ``llr_in_valid`` (2.28 ps at SS, 1.62 ps at FF) and ``llr_in_first`` (2.28 ps at SS) was optimistic. The
       views of views-1.1 read no figure more than 0.04 ps better than the block with BUFx4 drivers, 0.07 ps with
       the other drivers and 0.01 ps with 15 ps edges, and none better without drivers. The lowered copy failed at
       ``llr_in_first`` rising (1.36 ps optimistic). Only the ports named under Port timing have no arc.
   * - GDS
     - Read with KLayout: the top cell, the cell and via instances against the DEF, the macro cells and their
       places, and the pin labels.
     - As described: 520,340 cell instances as in the DEF, 8 banks and 2 FIFO macros as empty cells at the DEF's
       places and orientations (the same as in route-09's layout), and 402 pin labels.
   * - trunk report
     - Wire by layer of both clocks, from the clock report and from the final report's reader of the DEF.
     - The two agree. The ``fab_clk`` tree is larger than in route-09's layout (64 cells and 15 trunk nets,
       against 47 and 7), its insertion is 19.7 ps longer and its spread 12.3 ps (2.6 ps before).
   * - netlist, SPEF
     - Instance count against the final report, physical-only cells, the scan chains with ``make scan-sim``, and
       the SPEF's header and units.
     - 85,423 instances (85,413 cells and the 10 macros) and no physical-only cells. Every chain shifted, with 813
       or 814 flops on ``core_clk`` and 515 on ``fab_clk``. The two SPEF are the same file.

Not read or not checked: the views at TT, the netlist's function (equivalence and gate-level simulation are the
sign-off's), the parasitics against another extractor, DRC and LVS of the GDS (the sign-off's), the static drop and
the workload's power of this layout (the release sign-off's), the pin access at x = 25.000 um (not tried again, since
the pin shapes are unchanged), the trial parent with the abstract of views-1.1, the Liberty views in a parent's own
timing beyond the wrapper of ``make view-check``, and a whole parent flow beyond the routing and grid trials above.
